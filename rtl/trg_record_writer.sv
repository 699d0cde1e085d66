// Record writer of one channel. The start index and the peak follow the tile
// output on the advance, and a burst end seen at the qualifier becomes a
// pending record. It is written with a request of one clock cycle once the
// start fraction has come from the tile. Host reads share the SRAM port, wait
// one cycle behind a write, and are captured at the SRAM pins. While the
// memory test runs, it owns the port and the ring is held empty.
module trg_record_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,

  // Tile outputs
  input  logic [11:0] env_y,
  input  logic        burst,
  input  logic        ev_start,
  input  logic        ev_half,
  input  logic        frac_valid,
  input  logic [5:0]  frac,
  input  logic        frac_end,

  // Qualifier register and index base of its step
  input  logic        end_step,
  input  logic        qualified,
  input  logic [15:0] width,
  input  logic [30:0] index_base,

  // Host read (axi_clk, held until answered)
  input  logic        read_request,
  input  logic [7:0]  read_slot,
  output logic        read_done,
  output logic [63:0] read_data,

  output logic [7:0]  record_pointer,
  output logic        wrapped,

  // Peak of the current or last burst, for the threshold tracker
  output logic [11:0] burst_peak,

  // Memory test
  input  logic        bist_active,
  input  logic        bist_capture,

  // SRAM port
  output logic        ram_enable,
  output logic        ram_write,
  output logic [7:0]  ram_address,
  output logic [63:0] ram_write_data,
  input  logic [63:0] ram_read_data
);

  logic        gated_clk;
  logic        pending_clk;
  logic        write_clk;
  logic        capture_clk;

  logic [31:0] start_index_q;
  logic [11:0] peak_q;

  assign burst_peak = peak_q;

  logic        advanced_q;
  logic        new_record;
  logic        pending_q;
  logic [31:0] pending_index_q;
  logic [11:0] pending_peak_q;
  logic [12:0] pending_width_q;
  logic        pending_qualified_q;
  logic        start_frac_now;
  logic        start_frac_held_q;
  logic [5:0]  start_frac_q;
  logic [5:0]  start_frac;
  logic        write_go;
  logic        dropped_q;
  logic        record_write;
  logic        write_q;
  logic [7:0]  write_address_q;

  logic        read_issue;
  logic        read_issued_q;
  logic        capture_q;

  // The gates also open in reset. A reset that is already low when a
  // simulation starts has no falling edge, so only clock edges clear these.
  trg_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (advance || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  trg_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (new_record || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  trg_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (record_write || bist_active || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  trg_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_q || bist_capture || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  // Start index and peak, on the advance with the qualifier
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_index_q <= '0;
      peak_q        <= '0;
    end else if (ev_start) begin
      start_index_q <= {index_base, ev_half};
      peak_q        <= env_y;
    end else if (burst && env_y > peak_q) begin
      peak_q        <= env_y;
    end
  end

  // An end has just loaded into the qualifier register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advanced_q <= 1'b0;
    end else begin
      advanced_q <= advance;
    end
  end

  assign new_record = end_step && advanced_q;

  // Start fractions arrive in burst order, at most one ahead of its record
  assign start_frac_now = frac_valid && !frac_end;
  assign start_frac     = start_frac_held_q ? start_frac_q : frac;
  assign write_go       = pending_q && (start_frac_held_q || start_frac_now);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_frac_held_q <= 1'b0;
      start_frac_q      <= '0;
    end else if (write_go) begin
      start_frac_held_q <= 1'b0;
    end else if (start_frac_now) begin
      start_frac_held_q <= 1'b1;
      start_frac_q      <= frac;
    end
  end

  // Pending flag, and the record that a new one may replace as it is written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
    end else if (new_record) begin
      pending_q <= 1'b1;
    end else if (write_go) begin
      pending_q <= 1'b0;
    end
  end

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_index_q     <= '0;
      pending_peak_q      <= '0;
      pending_width_q     <= '0;
      pending_qualified_q <= 1'b0;
    end else begin
      pending_index_q     <= start_index_q;
      pending_peak_q      <= peak_q;
      pending_width_q     <= (width > 16'd8191) ? 13'h1FFF : width[12:0];
      pending_qualified_q <= qualified;
    end
  end

  // A record pending while the memory test runs is dropped. It still takes
  // its start fraction, so that the fractions after the test stay with their
  // own bursts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_q <= 1'b0;
    end else if (new_record) begin
      dropped_q <= bist_active;
    end else if (bist_active) begin
      dropped_q <= 1'b1;
    end
  end

  assign record_write = write_go && !bist_active && !dropped_q;

  // Write request of one cycle, ring pointer, which the test holds at 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= 1'b0;
    end else begin
      write_q <= record_write;
    end
  end

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address_q <= '0;
      ram_write_data  <= '0;
      record_pointer  <= '0;
      wrapped         <= 1'b0;
    end else if (bist_active) begin
      record_pointer  <= '0;
      wrapped         <= 1'b0;
    end else begin
      write_address_q <= record_pointer;
      ram_write_data  <= {pending_qualified_q, pending_width_q, pending_peak_q,
                          start_frac, pending_index_q};
      record_pointer  <= record_pointer + 8'd1;
      if (record_pointer == 8'hFF) begin
        wrapped <= 1'b1;
      end
    end
  end

  // SRAM port, where a write wins and the host read goes next
  assign read_issue  = read_request && !read_issued_q && !write_q && !bist_active;
  assign ram_enable  = write_q || read_issue;
  assign ram_write   = write_q;
  assign ram_address = write_q ? write_address_q : read_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued_q <= 1'b0;
      capture_q     <= 1'b0;
      read_done     <= 1'b0;
    end else begin
      read_issued_q <= read_request && (read_issued_q || read_issue);
      capture_q     <= read_issue;
      read_done     <= read_request && (read_done || capture_q);
    end
  end

  // Capture register at the SRAM data pins, for host reads and test reads
  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= ram_read_data;
    end
  end

`ifndef SYNTHESIS
  // The slave refuses record reads while the test runs, so none reaches here.
  // The check waits for the first reset, since registers that start at 1
  // before it can show both requests at once.
  logic reset_seen = 1'b0;
  always @(negedge rst_n) reset_seen <= 1'b1;

  no_read_in_test: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
                                    !(bist_active && read_request))
    else $error("record writer: host read request while the memory test runs");
`endif

endmodule
