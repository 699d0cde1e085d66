// Register file on axi_clk with the settings, shadow coefficients and read mux
module trg_register_file #(
  parameter int NCOEF = 8
) (
  input  logic                  axi_clk,
  input  logic                  rst_n,

  // Word address of the transfer in progress
  input  logic [11:0]           address,
  input  logic                  write,
  input  logic [31:0]           write_data,
  input  logic [3:0]            write_strobe,
  output logic [31:0]           read_data,
  output logic                  core_access,
  output logic                  record_access,

  // Status
  input  logic                  core_in_reset,
  input  logic                  armed,
  input  logic                  triggered,
  input  logic                  commit_busy,
  input  logic [3:0][7:0]       record_pointer,
  input  logic [3:0]            wrapped,
  input  logic [3:0][23:0]      tile_threshold,

  // Memory test
  input  logic                  mbist_busy,
  input  logic                  mbist_done,
  input  logic [3:0]            mbist_fail,
  input  logic [3:0][7:0]       mbist_address,
  input  logic [3:0][6:0]       mbist_bits,
  input  logic [3:0][2:0]       mbist_element,
  input  logic [3:0]            mbist_background,

  // Settings, and a flag for each channel's block that is high for the
  // axi_clk cycle after a write to it or in reset
  output logic [3:0]            settings_written,
  output logic [3:0]            ch_en,
  output logic [12*NCOEF-1:0]   coef,
  output logic [3:0][4:0]       deskew,
  output logic [3:0][3:0]       release_shift,
  output logic [3:0]            trk_en,
  output logic [3:0][3:0]       kmin,
  output logic [3:0][3:0]       kmax,
  output logic [3:0][11:0]      floor_init,
  output logic [3:0][11:0]      peak_init,
  output logic [3:0][7:0]       frac_high,
  output logic [3:0][7:0]       frac_low,
  output logic [3:0][15:0]      timeout,
  output logic [3:0][15:0]      wmin,
  output logic [3:0][15:0]      wmax,
  output logic [3:0][15:0]      gmin,
  output logic [3:0][15:0]      gmax
);

  // Word addresses
  localparam logic [11:0] AddrId          = 12'h000;
  localparam logic [11:0] AddrCtrl        = 12'h001;
  localparam logic [11:0] AddrStatus      = 12'h002;
  localparam logic [11:0] AddrCommit      = 12'h004;
  localparam logic [11:0] AddrMbistCtrl   = 12'h005;
  localparam logic [11:0] AddrMbistStatus = 12'h006;
  localparam logic [9:0]  BlockResult     = 10'h002;
  localparam logic [8:0]  BlockCoef       = 9'h002;
  localparam logic [5:0]  BlockChan       = 6'h01;

  localparam logic [3:0] OffDeskew  = 4'h0;
  localparam logic [3:0] OffRelease = 4'h1;
  localparam logic [3:0] OffTrkCtrl = 4'h2;
  localparam logic [3:0] OffTrkInit = 4'h3;
  localparam logic [3:0] OffTrkFrac = 4'h4;
  localparam logic [3:0] OffTimeout = 4'h5;
  localparam logic [3:0] OffWidth   = 4'h6;
  localparam logic [3:0] OffGap     = 4'h7;
  localparam logic [3:0] OffRecPtr  = 4'h8;
  localparam logic [3:0] OffThresh  = 4'h9;

  // Revision in ID[7:4]
  localparam logic [3:0]  Revision = 4'd3;
  localparam logic [31:0] IdValue  = 32'h5447_0000 + {24'h0, Revision, 4'h0} + 32'(NCOEF);

  logic [31:0] strobe_mask;
  logic        coef_block;
  logic [2:0]  coef_index;
  logic        channel_block;
  logic [1:0]  channel;
  logic [3:0]  offset;

  logic [11:0]           coef_q [NCOEF];
  logic [11:0]           coef_read;
  logic [3:0][31:0]      channel_read;
  logic                  result_block;
  logic [3:0][31:0]      result_word;

  // Decode
  assign strobe_mask   = {{8{write_strobe[3]}}, {8{write_strobe[2]}},
                          {8{write_strobe[1]}}, {8{write_strobe[0]}}};
  assign coef_block    = (address[11:3] == BlockCoef);
  assign coef_index    = address[2:0];
  assign channel_block = (address[11:6] == BlockChan);
  assign channel       = address[5:4];
  assign offset        = address[3:0];

  assign result_block  = (address[11:2] == BlockResult);

  assign record_access = address[11];
  assign core_access   = (address == AddrCommit) || record_access ||
                         (address == AddrMbistCtrl) || (address == AddrMbistStatus) || result_block ||
                         (channel_block && (offset == OffRecPtr || offset == OffThresh));

  function automatic logic [31:0] merge(input logic [31:0] old_value,
                                        input logic [31:0] new_value,
                                        input logic [31:0] mask);
    return (new_value & mask) | (old_value & ~mask);
  endfunction

  // CTRL
  always_ff @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      ch_en <= 4'hF;
    end else if (write && address == AddrCtrl && write_strobe[0]) begin
      ch_en <= write_data[3:0];
    end
  end

  // Shadow coefficients
  for (genvar index = 0; index < NCOEF; index++) begin : g_coef
    logic [31:0] merged;

    assign merged = merge({20'h0, coef_q[index]}, write_data, strobe_mask);

    always_ff @(posedge axi_clk or negedge rst_n) begin
      if (!rst_n) begin
        coef_q[index] <= '0;
      end else if (write && coef_block && coef_index == 3'(index)) begin
        coef_q[index] <= merged[11:0];
      end
    end

    assign coef[12*index +: 12] = coef_q[index];
  end

  // Channel settings
  for (genvar c = 0; c < 4; c++) begin : g_channel
    logic        selected;
    logic [31:0] deskew_word;
    logic [31:0] release_word;
    logic [31:0] trk_ctrl_word;
    logic [31:0] trk_init_word;
    logic [31:0] trk_frac_word;
    logic [31:0] timeout_word;
    logic [31:0] width_word;
    logic [31:0] gap_word;
    logic [31:0] deskew_new;
    logic [31:0] release_new;
    logic [31:0] trk_ctrl_new;
    logic [31:0] trk_init_new;
    logic [31:0] trk_frac_new;
    logic [31:0] timeout_new;
    logic [31:0] width_new;
    logic [31:0] gap_new;

    assign selected      = write && channel_block && channel == 2'(c);
    assign deskew_word   = {27'h0, deskew[c]};
    assign release_word  = {28'h0, release_shift[c]};
    assign trk_ctrl_word = {16'h0, kmax[c], kmin[c], 7'h0, trk_en[c]};
    assign trk_init_word = {4'h0, peak_init[c], 4'h0, floor_init[c]};
    assign trk_frac_word = {16'h0, frac_low[c], frac_high[c]};
    assign timeout_word  = {16'h0, timeout[c]};
    assign width_word    = {wmax[c], wmin[c]};
    assign gap_word      = {gmax[c], gmin[c]};

    assign deskew_new   = merge(deskew_word, write_data, strobe_mask);
    assign release_new  = merge(release_word, write_data, strobe_mask);
    assign trk_ctrl_new = merge(trk_ctrl_word, write_data, strobe_mask);
    assign trk_init_new = merge(trk_init_word, write_data, strobe_mask);
    assign trk_frac_new = merge(trk_frac_word, write_data, strobe_mask);
    assign timeout_new  = merge(timeout_word, write_data, strobe_mask);
    assign width_new    = merge(width_word, write_data, strobe_mask);
    assign gap_new      = merge(gap_word, write_data, strobe_mask);

    always_comb begin
      case (offset)
        OffDeskew:  channel_read[c] = deskew_word;
        OffRelease: channel_read[c] = release_word;
        OffTrkCtrl: channel_read[c] = trk_ctrl_word;
        OffTrkInit: channel_read[c] = trk_init_word;
        OffTrkFrac: channel_read[c] = trk_frac_word;
        OffTimeout: channel_read[c] = timeout_word;
        OffWidth:   channel_read[c] = width_word;
        OffGap:     channel_read[c] = gap_word;
        OffRecPtr:  channel_read[c] = {23'h0, wrapped[c], record_pointer[c]};
        OffThresh:  channel_read[c] = {4'h0, tile_threshold[c][23:12],
                                       4'h0, tile_threshold[c][11:0]};
        default:    channel_read[c] = '0;
      endcase
    end

    always_ff @(posedge axi_clk or negedge rst_n) begin
      if (!rst_n) begin
        settings_written[c] <= 1'b1;
      end else begin
        settings_written[c] <= selected;
      end
    end

    always_ff @(posedge axi_clk or negedge rst_n) begin
      if (!rst_n) begin
        deskew[c]        <= 5'd0;
        release_shift[c] <= 4'd4;
        trk_en[c]        <= 1'b0;
        kmin[c]          <= 4'd4;
        kmax[c]          <= 4'd12;
        floor_init[c]    <= 12'h040;
        peak_init[c]     <= 12'h400;
        frac_high[c]     <= 8'h80;
        frac_low[c]      <= 8'h40;
        timeout[c]       <= 16'h1000;
        wmin[c]          <= 16'h0001;
        wmax[c]          <= 16'hFFFF;
        gmin[c]          <= 16'h0000;
        gmax[c]          <= 16'hFFFF;
      end else if (selected) begin
        case (offset)
          OffDeskew:  deskew[c] <= deskew_new[4:0];
          OffRelease: release_shift[c] <= release_new[3:0];
          OffTrkCtrl: begin
            {kmax[c], kmin[c]} <= trk_ctrl_new[15:8];
            trk_en[c]          <= trk_ctrl_new[0];
          end
          OffTrkInit: begin
            peak_init[c]  <= trk_init_new[27:16];
            floor_init[c] <= trk_init_new[11:0];
          end
          OffTrkFrac: {frac_low[c], frac_high[c]} <= trk_frac_new[15:0];
          OffTimeout: timeout[c] <= timeout_new[15:0];
          OffWidth:   {wmax[c], wmin[c]} <= width_new;
          OffGap:     {gmax[c], gmin[c]} <= gap_new;
          default: ;
        endcase
      end
    end
  end

  // Coefficients above NCOEF read 0
  always_comb begin
    coef_read = '0;
    for (int index = 0; index < NCOEF; index++) begin
      if (coef_index == 3'(index)) begin
        coef_read = coef_q[index];
      end
    end
  end

  // MBIST_RESULT words
  for (genvar c = 0; c < 4; c++) begin : g_result
    assign result_word[c] = {mbist_fail[c], 11'h0, mbist_background[c], mbist_element[c], 1'b0,
                             mbist_bits[c], mbist_address[c]};
  end

  // Read mux, where record windows, COMMIT and MBIST_CTRL read 0
  always_comb begin
    read_data = '0;
    if (address == AddrId) begin
      read_data = IdValue;
    end else if (address == AddrCtrl) begin
      read_data = {28'h0, ch_en};
    end else if (address == AddrStatus) begin
      read_data = {28'h0, triggered && !core_in_reset, commit_busy, armed && !core_in_reset, core_in_reset};
    end else if (address == AddrMbistStatus) begin
      read_data = {24'h0, mbist_done ? mbist_fail : 4'h0, 2'h0, mbist_done, mbist_busy};
    end else if (result_block) begin
      read_data = mbist_done ? result_word[address[1:0]] : '0;
    end else if (coef_block) begin
      read_data = {20'h0, coef_read};
    end else if (channel_block) begin
      read_data = channel_read[channel];
    end
  end

endmodule
