// Deskew ring of one channel with its tap multiplexer. Each advance writes
// the spine pair into the entry that the write pointer names, through that
// entry's own clock gate, so one entry of sixteen loads per step. Deskew d
// reads the entry written d advances ago, or the spine register for d = 0.
module trg_deskew (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,

  input  logic [4:0]  deskew,
  input  logic [19:0] pair_in,
  output logic [19:0] pair_out
);

  logic              pointer_clk;
  logic [3:0]        write_pointer;
  logic [3:0]        pointer_next;
  logic [4:0]        tap_next;
  logic [4:0]        tap_q;
  logic [3:0]        read_address;
  logic [15:0]       entry_clk;
  logic [15:0][19:0] entry_q;

  // The gates also open in reset. A reset that is already low when a
  // simulation starts has no falling edge, so only clock edges clear these.
  trg_clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (advance || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  // Write pointer
  assign pointer_next = write_pointer + 4'd1;

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= pointer_next;
    end
  end

  // Tap select clamped to 16, and the entry it reads after this edge
  assign tap_next = (deskew > 5'd16) ? 5'd16 : deskew;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_q        <= '0;
      read_address <= '0;
    end else begin
      tap_q        <= tap_next;
      read_address <= (advance ? pointer_next : write_pointer) - tap_next[3:0];
    end
  end

  // Ring entries
  for (genvar index = 0; index < 16; index++) begin : g_entry
    trg_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((advance && write_pointer == 4'(index)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[index])
    );

    always_ff @(posedge entry_clk[index] or negedge rst_n) begin
      if (!rst_n) begin
        entry_q[index] <= '0;
      end else begin
        entry_q[index] <= pair_in;
      end
    end
  end

  // Tap 0 is the spine register itself. Tap 16 reads the entry that the
  // next advance overwrites, so its address equals the write pointer.
  assign pair_out = (tap_q == 5'd0) ? pair_in : entry_q[read_address];

endmodule
