// Top-level logic of one channel, in the spine above its tile
module trg_spine_channel (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        core_ready,

  // Samples
  input  logic [19:0] pair_in,
  output logic [19:0] pair_out,

  // Tile
  input  logic [11:0] env_y,
  input  logic        burst,
  input  logic        ev_start,
  input  logic        ev_end,
  input  logic        ev_half,
  input  logic        frac_valid,
  input  logic [5:0]  frac,
  input  logic        frac_end,
  output logic [11:0] thr_high,
  output logic [11:0] thr_low,

  // Settings (axi_clk) and their write flag
  input  logic        settings_written,
  input  logic [4:0]  deskew,
  input  logic        trk_en,
  input  logic [3:0]  kmin,
  input  logic [3:0]  kmax,
  input  logic [11:0] floor_init,
  input  logic [11:0] peak_init,
  input  logic [7:0]  frac_high,
  input  logic [7:0]  frac_low,
  input  logic [15:0] timeout,
  input  logic [15:0] wmin,
  input  logic [15:0] wmax,
  input  logic [15:0] gmin,
  input  logic [15:0] gmax,

  // Combine
  input  logic [30:0] index_base,
  output logic        qualified,
  output logic        end_half,

  // Status and host reads
  output logic [23:0] tile_threshold,
  output logic [7:0]  record_pointer,
  output logic        wrapped,
  input  logic        read_request,
  input  logic [7:0]  read_slot,
  output logic        read_done,
  output logic [63:0] read_data,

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

  logic        end_step;
  logic [15:0] width;
  logic [11:0] burst_peak;

  trg_deskew u_deskew (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .advance  (advance),
    .deskew   (deskew),
    .pair_in  (pair_in),
    .pair_out (pair_out)
  );

  trg_tracker u_tracker (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .advance        (advance),
    .core_ready     (core_ready),
    .settings_written (settings_written),
    .env_y          (env_y),
    .burst          (burst),
    .ev_start       (ev_start),
    .end_step       (end_step),
    .burst_peak     (burst_peak),
    .trk_en         (trk_en),
    .kmin           (kmin),
    .kmax           (kmax),
    .floor_init     (floor_init),
    .peak_init      (peak_init),
    .frac_high      (frac_high),
    .frac_low       (frac_low),
    .timeout        (timeout),
    .thr_high_out   (thr_high),
    .thr_low_out    (thr_low),
    .tile_threshold (tile_threshold)
  );

  trg_qualifier u_qualifier (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .advance   (advance),
    .core_ready (core_ready),
    .settings_written (settings_written),
    .ev_start  (ev_start),
    .ev_end    (ev_end),
    .ev_half   (ev_half),
    .wmin      (wmin),
    .wmax      (wmax),
    .gmin      (gmin),
    .gmax      (gmax),
    .end_step  (end_step),
    .qualified (qualified),
    .end_half  (end_half),
    .width     (width)
  );

  trg_record_writer u_record_writer (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .advance        (advance),
    .env_y          (env_y),
    .burst          (burst),
    .ev_start       (ev_start),
    .ev_half        (ev_half),
    .frac_valid     (frac_valid),
    .frac           (frac),
    .frac_end       (frac_end),
    .end_step       (end_step),
    .qualified      (qualified),
    .width          (width),
    .index_base     (index_base),
    .read_request   (read_request),
    .read_slot      (read_slot),
    .read_done      (read_done),
    .read_data      (read_data),
    .record_pointer (record_pointer),
    .wrapped        (wrapped),
    .burst_peak     (burst_peak),
    .bist_active    (bist_active),
    .bist_capture   (bist_capture),
    .ram_enable     (ram_enable),
    .ram_write      (ram_write),
    .ram_address    (ram_address),
    .ram_write_data (ram_write_data),
    .ram_read_data  (ram_read_data)
  );

endmodule
