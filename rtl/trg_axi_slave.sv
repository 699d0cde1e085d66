// AXI4-Lite slave on axi_clk. It takes one transfer at a time. Ready goes high
// for one cycle from idle, the handshake captures the address and data, and
// the transfer executes at the next edge. A commit starts the core-side
// pipeline at its handshake edge and is answered four cycles later, after the
// load, while a low-word record read waits for the channel's SRAM port. Record
// reads are refused while the memory test owns the SRAMs.
module trg_axi_slave (
  input  logic                 axi_clk,
  input  logic                 rst_n,
  input  logic                 core_ready,

  input  logic [13:0]          s_axi_awaddr,
  input  logic                 s_axi_awvalid,
  output logic                 s_axi_awready,
  input  logic [31:0]          s_axi_wdata,
  input  logic [3:0]           s_axi_wstrb,
  input  logic                 s_axi_wvalid,
  output logic                 s_axi_wready,
  output logic [1:0]           s_axi_bresp,
  output logic                 s_axi_bvalid,
  input  logic                 s_axi_bready,
  input  logic [13:0]          s_axi_araddr,
  input  logic                 s_axi_arvalid,
  output logic                 s_axi_arready,
  output logic [31:0]          s_axi_rdata,
  output logic [1:0]           s_axi_rresp,
  output logic                 s_axi_rvalid,
  input  logic                 s_axi_rready,

  // Register file
  output logic [11:0]          address,
  output logic                 register_write,
  output logic [31:0]          write_data,
  output logic [3:0]           write_strobe,
  input  logic [31:0]          register_data,
  input  logic                 core_access,
  input  logic                 record_access,
  output logic                 core_in_reset,
  output logic                 commit_busy,

  // Commit
  output logic                 commit_start,
  input  logic                 commit_ack,

  // Memory test
  output logic                 mbist_start,
  input  logic                 mbist_busy,

  // Record reads
  output logic [3:0]           record_read,
  output logic [7:0]           record_slot,
  input  logic [3:0]           record_done,
  input  logic [3:0][63:0]     record_data
);

  typedef enum logic [3:0] {
    Idle,
    WriteReady,
    WriteExecute,
    CommitWait,
    WriteResponse,
    ReadReady,
    ReadExecute,
    RecordWait,
    ReadResponse
  } state_t;

  localparam logic [11:0] AddrCommit = 12'h004;
  localparam logic [11:0] AddrMbist  = 12'h005;
  localparam logic [1:0]  RespOkay   = 2'b00;
  localparam logic [1:0]  RespSlverr = 2'b10;

  state_t      state_q;
  logic        write_ready_q;
  logic        read_ready_q;
  logic        read_waiting_q;
  logic        blocked_q;
  logic        record_reset_q;
  logic        record_read_q;
  logic [1:0]  commit_wait_q;
  logic [31:0] high_word_q;
  logic [1:0]  record_channel;
  logic        write_error;

  assign s_axi_awready = write_ready_q;
  assign s_axi_wready  = write_ready_q;
  assign s_axi_arready = read_ready_q;

  // Core reset as seen from this domain. core_ready follows the synchronized
  // reset down at once and rises at R+2, which the divider restart keeps off
  // the axi_clk edges, so the release is seen at R+3 in simulation as in
  // silicon.
  always_ff @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      core_in_reset <= 1'b1;
    end else begin
      core_in_reset <= !core_ready;
    end
  end

  assign record_channel = address[10:9];
  assign record_slot    = address[8:1];
  assign record_read    = {4{record_read_q}} & (4'b0001 << record_channel);
  assign commit_busy    = (state_q == CommitWait);

  // Writes to core state are refused if the core was in reset at the handshake
  assign write_error    = core_access && blocked_q;
  assign register_write = (state_q == WriteExecute) && !commit_start && !write_error;

  always_ff @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q        <= Idle;
      write_ready_q  <= 1'b0;
      read_ready_q   <= 1'b0;
      read_waiting_q <= 1'b0;
      blocked_q      <= 1'b0;
      record_reset_q <= 1'b0;
      address        <= '0;
      write_data     <= '0;
      write_strobe   <= '0;
      commit_start   <= 1'b0;
      mbist_start    <= 1'b0;
      commit_wait_q  <= '0;
      record_read_q  <= 1'b0;
      high_word_q    <= '0;
      s_axi_bvalid   <= 1'b0;
      s_axi_bresp    <= RespOkay;
      s_axi_rvalid   <= 1'b0;
      s_axi_rresp    <= RespOkay;
      s_axi_rdata    <= '0;
    end else begin
      write_ready_q <= 1'b0;
      read_ready_q  <= 1'b0;
      commit_start  <= 1'b0;
      mbist_start   <= 1'b0;

      case (state_q)
        // A read that lost to a write goes next
        Idle: begin
          if (s_axi_arvalid && (read_waiting_q || !(s_axi_awvalid && s_axi_wvalid))) begin
            read_ready_q   <= 1'b1;
            read_waiting_q <= 1'b0;
            state_q        <= ReadReady;
          end else if (s_axi_awvalid && s_axi_wvalid) begin
            write_ready_q  <= 1'b1;
            read_waiting_q <= s_axi_arvalid;
            state_q        <= WriteReady;
          end
        end

        WriteReady: begin
          if (s_axi_awvalid && s_axi_wvalid) begin
            address      <= s_axi_awaddr[13:2];
            write_data   <= s_axi_wdata;
            write_strobe <= s_axi_wstrb;
            blocked_q    <= core_in_reset;
            commit_start <= (s_axi_awaddr[13:2] == AddrCommit) && s_axi_wstrb[0] &&
                            s_axi_wdata[0] && !core_in_reset;
            mbist_start  <= (s_axi_awaddr[13:2] == AddrMbist) && s_axi_wstrb[0] &&
                            s_axi_wdata[0] && !core_in_reset;
            state_q      <= WriteExecute;
          end else begin
            state_q <= Idle;
          end
        end

        WriteExecute: begin
          if (commit_start) begin
            commit_wait_q <= 2'd2;
            state_q       <= CommitWait;
          end else begin
            s_axi_bvalid <= 1'b1;
            s_axi_bresp  <= write_error ? RespSlverr : RespOkay;
            state_q      <= WriteResponse;
          end
        end

        // The load acknowledge is sampled at the fourth edge after the handshake
        CommitWait: begin
          if (commit_wait_q == 2'd0) begin
            s_axi_bvalid <= 1'b1;
            s_axi_bresp  <= commit_ack ? RespOkay : RespSlverr;
            state_q      <= WriteResponse;
          end else begin
            commit_wait_q <= commit_wait_q - 2'd1;
          end
        end

        WriteResponse: begin
          if (s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
            state_q      <= Idle;
          end
        end

        ReadReady: begin
          if (s_axi_arvalid) begin
            address   <= s_axi_araddr[13:2];
            blocked_q <= core_in_reset;
            state_q   <= ReadExecute;
          end else begin
            state_q <= Idle;
          end
        end

        ReadExecute: begin
          if (core_access && blocked_q) begin
            s_axi_rvalid <= 1'b1;
            s_axi_rresp  <= RespSlverr;
            s_axi_rdata  <= '0;
            state_q      <= ReadResponse;
          end else if (record_access && mbist_busy) begin
            // Decided on the BUSY that a status read registered here returns
            s_axi_rvalid <= 1'b1;
            s_axi_rresp  <= RespSlverr;
            s_axi_rdata  <= '0;
            state_q      <= ReadResponse;
          end else if (record_access && !address[0]) begin
            // A core reset seen here, after the handshake, still counts in
            // the wait: it may have cleared again by the first wait edge
            record_read_q  <= 1'b1;
            record_reset_q <= core_in_reset;
            state_q        <= RecordWait;
          end else begin
            s_axi_rvalid <= 1'b1;
            s_axi_rresp  <= RespOkay;
            s_axi_rdata  <= record_access ? high_word_q : register_data;
            state_q      <= ReadResponse;
          end
        end

        // Reading the low word latches the high word
        RecordWait: begin
          if (core_in_reset || record_reset_q) begin
            record_read_q <= 1'b0;
            s_axi_rvalid  <= 1'b1;
            s_axi_rresp   <= RespSlverr;
            s_axi_rdata   <= '0;
            state_q       <= ReadResponse;
          end else if (record_done[record_channel]) begin
            record_read_q <= 1'b0;
            high_word_q   <= record_data[record_channel][63:32];
            s_axi_rvalid  <= 1'b1;
            s_axi_rresp   <= RespOkay;
            s_axi_rdata   <= record_data[record_channel][31:0];
            state_q       <= ReadResponse;
          end
        end

        ReadResponse: begin
          if (s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
            state_q      <= Idle;
          end
        end

        default: state_q <= Idle;
      endcase
    end
  end

endmodule
