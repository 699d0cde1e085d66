// Albertite-TRG top level with four channel tiles and four record SRAMs
module albertite_trg (
  input  logic        clk,
  input  logic        rst_n,

  // Samples (west)
  input  logic [79:0] smp_data,
  input  logic        smp_valid,

  // Timebase (east)
  input  logic        trig_arm,
  output logic        trig_strobe,
  output logic [31:0] trig_index,
  output logic [3:0]  trig_mask,
  output logic [5:0]  trig_frac,
  output logic        trig_frac_valid,

  // AXI4-Lite (north)
  output logic        s_axi_aclk,
  input  logic        s_axi_aresetn,
  input  logic [13:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [13:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // Test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [23:0] scan_in,
  output logic [23:0] scan_out
);

  localparam int NCOEF = 8;

  // Second stages of the core reset: west and commit, each spine, each
  // tile, the trigger and the memory test
  localparam int CoreWest    = 0;
  localparam int CoreSpine   = 1;
  localparam int CoreChannel = 5;
  localparam int CoreTrigger = 9;
  localparam int CoreMbist   = 10;
  localparam int CoreLeaves  = 11;

  // Second stages of the AXI reset: slave, register file, commit pipeline
  localparam int AxiSlave    = 0;
  localparam int AxiRegister = 1;
  localparam int AxiCommit   = 2;
  localparam int AxiLeaves   = 3;

  // Clocks and resets
  logic                  axi_clk;
  logic [10:0]           core_rst_n;
  logic [2:0]            axi_rst_n;
  logic                  core_ready;
  logic                  divider_restart;
  logic                  settings_reset_n;
  logic                  settings_known;

  // Spine
  logic                  valid_west;
  logic [79:0]           spine_data;
  logic [3:0]            advance_channel;
  logic                  advance_combine;
  logic [30:0]           index_base;
  logic [30:0]           trigger_base;

  // Tiles
  logic [3:0][19:0]      tile_pair;
  logic [3:0][11:0]      thr_high;
  logic [3:0][11:0]      thr_low;
  logic [3:0][11:0]      env_y;
  logic [3:0]            burst;
  logic [3:0]            ev_start;
  logic [3:0]            ev_end;
  logic [3:0]            ev_half;
  logic [3:0]            frac_valid;
  logic [3:0][5:0]       frac;
  logic [3:0]            frac_end;
  logic [3:0]            coef_load;
  logic [3:0][3:0]       tile_scan_out;

  // Combine
  logic [3:0]            qualified;
  logic [3:0]            end_half;
  logic                  armed;
  logic                  triggered;

  // Records
  logic [3:0][23:0]      tile_threshold;
  logic [3:0][7:0]       record_pointer;
  logic [3:0]            wrapped;
  logic [3:0]            record_read;
  logic [7:0]            record_slot;
  logic [3:0]            record_done;
  logic [3:0][63:0]      record_data;
  logic [3:0]            ram_enable;
  logic [3:0]            ram_write;
  logic [3:0][7:0]       ram_address;
  logic [3:0][63:0]      ram_write_data;
  logic [3:0][63:0]      ram_read_data;

  // Memory test
  logic                  mbist_start;
  logic                  mbist_busy;
  logic                  mbist_done;
  logic                  bist_enable;
  logic                  bist_write;
  logic [7:0]            bist_address;
  logic [1:0]            bist_data;
  logic                  bist_capture;
  logic [3:0]            mbist_fail;
  logic [3:0][7:0]       mbist_address;
  logic [3:0][6:0]       mbist_bits;
  logic [3:0][2:0]       mbist_element;
  logic [3:0]            mbist_background;

  // Register file
  logic [11:0]           register_address;
  logic                  register_write;
  logic [31:0]           register_write_data;
  logic [3:0]            register_write_strobe;
  logic [31:0]           register_data;
  logic                  core_access;
  logic                  record_access;
  logic                  core_in_reset;
  logic                  commit_busy;
  logic                  commit_start;
  logic                  commit_ack;

  logic [3:0]            settings_written;
  logic [3:0]            ch_en;
  logic [12*NCOEF-1:0]   coef;
  logic [3:0][4:0]       deskew;
  logic [3:0][3:0]       release_shift;
  logic [3:0]            trk_en;
  logic [3:0][3:0]       kmin;
  logic [3:0][3:0]       kmax;
  logic [3:0][11:0]      floor_init;
  logic [3:0][11:0]      peak_init;
  logic [3:0][7:0]       frac_high;
  logic [3:0][7:0]       frac_low;
  logic [3:0][15:0]      timeout;
  logic [3:0][15:0]      wmin;
  logic [3:0][15:0]      wmax;
  logic [3:0][15:0]      gmin;
  logic [3:0][15:0]      gmax;

  // Resets, the AXI clock and its forwarded copy
  trg_reset_sync #(
    .LEAVES (CoreLeaves)
  ) u_core_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_rst_n)
  );

  // The AXI reset seen on clk, for the sample port's wait after a core reset
  trg_reset_sync #(
    .LEAVES (1)
  ) u_settings_reset_sync (
    .clk         (clk),
    .reset_in_n  (s_axi_aresetn),
    .test_mode   (test_mode),
    .reset_out_n (settings_reset_n)
  );

  trg_reset_release u_reset_release (
    .clk              (clk),
    .rst_n            (core_rst_n[CoreWest]),
    .settings_reset_n (settings_reset_n),
    .core_ready       (core_ready),
    .divider_restart  (divider_restart),
    .settings_known   (settings_known)
  );

  trg_clock_div u_clock_div (
    .clk       (clk),
    .restart   (divider_restart),
    .test_mode (test_mode),
    .axi_clk   (axi_clk)
  );

  trg_reset_sync #(
    .LEAVES (AxiLeaves)
  ) u_axi_reset_sync (
    .clk         (axi_clk),
    .reset_in_n  (s_axi_aresetn),
    .test_mode   (test_mode),
    .reset_out_n (axi_rst_n)
  );

  sg13g2_buf_4 u_aclk_buffer (
    .A (axi_clk),
    .X (s_axi_aclk)
  );

  // West inputs and the enable tree
  trg_input_stage u_input_stage (
    .clk             (clk),
    .rst_n           (core_rst_n[CoreWest]),
    .scan_en         (scan_en),
    .smp_data        (smp_data),
    .smp_valid       (smp_valid),
    .settings_known  (settings_known),
    .valid_west      (valid_west),
    .spine_data      (spine_data),
    .advance_channel (advance_channel),
    .advance_combine (advance_combine)
  );

  trg_sample_counter #(
    .NCOEF (NCOEF)
  ) u_sample_counter (
    .clk          (clk),
    .rst_n        (core_rst_n[CoreWest]),
    .scan_en      (scan_en),
    .advance      (advance_combine),
    .index_base   (index_base),
    .trigger_base (trigger_base)
  );

  // Channel 0
  trg_spine_channel u_spine0 (
    .clk            (clk),
    .rst_n          (core_rst_n[CoreSpine + 0]),
    .scan_en        (scan_en),
    .advance        (advance_channel[0]),
    .core_ready     (core_ready),
    .pair_in        (spine_data[0+:20]),
    .pair_out       (tile_pair[0]),
    .env_y          (env_y[0]),
    .burst          (burst[0]),
    .ev_start       (ev_start[0]),
    .ev_end         (ev_end[0]),
    .ev_half        (ev_half[0]),
    .frac_valid     (frac_valid[0]),
    .frac           (frac[0]),
    .frac_end       (frac_end[0]),
    .thr_high       (thr_high[0]),
    .thr_low        (thr_low[0]),
    .settings_written (settings_written[0]),
    .deskew         (deskew[0]),
    .trk_en         (trk_en[0]),
    .kmin           (kmin[0]),
    .kmax           (kmax[0]),
    .floor_init     (floor_init[0]),
    .peak_init      (peak_init[0]),
    .frac_high      (frac_high[0]),
    .frac_low       (frac_low[0]),
    .timeout        (timeout[0]),
    .wmin           (wmin[0]),
    .wmax           (wmax[0]),
    .gmin           (gmin[0]),
    .gmax           (gmax[0]),
    .index_base     (index_base),
    .qualified      (qualified[0]),
    .end_half       (end_half[0]),
    .tile_threshold (tile_threshold[0]),
    .record_pointer (record_pointer[0]),
    .wrapped        (wrapped[0]),
    .read_request   (record_read[0]),
    .read_slot      (record_slot),
    .read_done      (record_done[0]),
    .read_data      (record_data[0]),
    .bist_active    (mbist_busy),
    .bist_capture   (bist_capture),
    .ram_enable     (ram_enable[0]),
    .ram_write      (ram_write[0]),
    .ram_address    (ram_address[0]),
    .ram_write_data (ram_write_data[0]),
    .ram_read_data  (ram_read_data[0])
  );

  trg_channel u_channel0 (
    .clk           (clk),
    .rst_n         (core_rst_n[CoreChannel + 0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[0+:4]),
    .scan_out      (tile_scan_out[0]),
    .valid_in      (valid_west),
    .smp_in        (tile_pair[0]),
    .coef_in       (coef),
    .coef_load     (coef_load[0]),
    .release_shift (release_shift[0]),
    .thr_high      (thr_high[0]),
    .thr_low       (thr_low[0]),
    .env_y         (env_y[0]),
    .burst         (burst[0]),
    .ev_start      (ev_start[0]),
    .ev_end        (ev_end[0]),
    .ev_half       (ev_half[0]),
    .frac_valid    (frac_valid[0]),
    .frac          (frac[0]),
    .frac_end      (frac_end[0])
  );

  trg_record_ram u_record_ram0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (ram_enable[0]),
    .write_enable (ram_write[0]),
    .address      (ram_address[0]),
    .write_data   (ram_write_data[0]),
    .read_data    (ram_read_data[0]),
    .bist_active  (mbist_busy),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data)
  );

  // Channel 1
  trg_spine_channel u_spine1 (
    .clk            (clk),
    .rst_n          (core_rst_n[CoreSpine + 1]),
    .scan_en        (scan_en),
    .advance        (advance_channel[1]),
    .core_ready     (core_ready),
    .pair_in        (spine_data[20+:20]),
    .pair_out       (tile_pair[1]),
    .env_y          (env_y[1]),
    .burst          (burst[1]),
    .ev_start       (ev_start[1]),
    .ev_end         (ev_end[1]),
    .ev_half        (ev_half[1]),
    .frac_valid     (frac_valid[1]),
    .frac           (frac[1]),
    .frac_end       (frac_end[1]),
    .thr_high       (thr_high[1]),
    .thr_low        (thr_low[1]),
    .settings_written (settings_written[1]),
    .deskew         (deskew[1]),
    .trk_en         (trk_en[1]),
    .kmin           (kmin[1]),
    .kmax           (kmax[1]),
    .floor_init     (floor_init[1]),
    .peak_init      (peak_init[1]),
    .frac_high      (frac_high[1]),
    .frac_low       (frac_low[1]),
    .timeout        (timeout[1]),
    .wmin           (wmin[1]),
    .wmax           (wmax[1]),
    .gmin           (gmin[1]),
    .gmax           (gmax[1]),
    .index_base     (index_base),
    .qualified      (qualified[1]),
    .end_half       (end_half[1]),
    .tile_threshold (tile_threshold[1]),
    .record_pointer (record_pointer[1]),
    .wrapped        (wrapped[1]),
    .read_request   (record_read[1]),
    .read_slot      (record_slot),
    .read_done      (record_done[1]),
    .read_data      (record_data[1]),
    .bist_active    (mbist_busy),
    .bist_capture   (bist_capture),
    .ram_enable     (ram_enable[1]),
    .ram_write      (ram_write[1]),
    .ram_address    (ram_address[1]),
    .ram_write_data (ram_write_data[1]),
    .ram_read_data  (ram_read_data[1])
  );

  trg_channel u_channel1 (
    .clk           (clk),
    .rst_n         (core_rst_n[CoreChannel + 1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[4+:4]),
    .scan_out      (tile_scan_out[1]),
    .valid_in      (valid_west),
    .smp_in        (tile_pair[1]),
    .coef_in       (coef),
    .coef_load     (coef_load[1]),
    .release_shift (release_shift[1]),
    .thr_high      (thr_high[1]),
    .thr_low       (thr_low[1]),
    .env_y         (env_y[1]),
    .burst         (burst[1]),
    .ev_start      (ev_start[1]),
    .ev_end        (ev_end[1]),
    .ev_half       (ev_half[1]),
    .frac_valid    (frac_valid[1]),
    .frac          (frac[1]),
    .frac_end      (frac_end[1])
  );

  trg_record_ram u_record_ram1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (ram_enable[1]),
    .write_enable (ram_write[1]),
    .address      (ram_address[1]),
    .write_data   (ram_write_data[1]),
    .read_data    (ram_read_data[1]),
    .bist_active  (mbist_busy),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data)
  );

  // Channel 2
  trg_spine_channel u_spine2 (
    .clk            (clk),
    .rst_n          (core_rst_n[CoreSpine + 2]),
    .scan_en        (scan_en),
    .advance        (advance_channel[2]),
    .core_ready     (core_ready),
    .pair_in        (spine_data[40+:20]),
    .pair_out       (tile_pair[2]),
    .env_y          (env_y[2]),
    .burst          (burst[2]),
    .ev_start       (ev_start[2]),
    .ev_end         (ev_end[2]),
    .ev_half        (ev_half[2]),
    .frac_valid     (frac_valid[2]),
    .frac           (frac[2]),
    .frac_end       (frac_end[2]),
    .thr_high       (thr_high[2]),
    .thr_low        (thr_low[2]),
    .settings_written (settings_written[2]),
    .deskew         (deskew[2]),
    .trk_en         (trk_en[2]),
    .kmin           (kmin[2]),
    .kmax           (kmax[2]),
    .floor_init     (floor_init[2]),
    .peak_init      (peak_init[2]),
    .frac_high      (frac_high[2]),
    .frac_low       (frac_low[2]),
    .timeout        (timeout[2]),
    .wmin           (wmin[2]),
    .wmax           (wmax[2]),
    .gmin           (gmin[2]),
    .gmax           (gmax[2]),
    .index_base     (index_base),
    .qualified      (qualified[2]),
    .end_half       (end_half[2]),
    .tile_threshold (tile_threshold[2]),
    .record_pointer (record_pointer[2]),
    .wrapped        (wrapped[2]),
    .read_request   (record_read[2]),
    .read_slot      (record_slot),
    .read_done      (record_done[2]),
    .read_data      (record_data[2]),
    .bist_active    (mbist_busy),
    .bist_capture   (bist_capture),
    .ram_enable     (ram_enable[2]),
    .ram_write      (ram_write[2]),
    .ram_address    (ram_address[2]),
    .ram_write_data (ram_write_data[2]),
    .ram_read_data  (ram_read_data[2])
  );

  trg_channel u_channel2 (
    .clk           (clk),
    .rst_n         (core_rst_n[CoreChannel + 2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[8+:4]),
    .scan_out      (tile_scan_out[2]),
    .valid_in      (valid_west),
    .smp_in        (tile_pair[2]),
    .coef_in       (coef),
    .coef_load     (coef_load[2]),
    .release_shift (release_shift[2]),
    .thr_high      (thr_high[2]),
    .thr_low       (thr_low[2]),
    .env_y         (env_y[2]),
    .burst         (burst[2]),
    .ev_start      (ev_start[2]),
    .ev_end        (ev_end[2]),
    .ev_half       (ev_half[2]),
    .frac_valid    (frac_valid[2]),
    .frac          (frac[2]),
    .frac_end      (frac_end[2])
  );

  trg_record_ram u_record_ram2 (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (ram_enable[2]),
    .write_enable (ram_write[2]),
    .address      (ram_address[2]),
    .write_data   (ram_write_data[2]),
    .read_data    (ram_read_data[2]),
    .bist_active  (mbist_busy),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data)
  );

  // Channel 3
  trg_spine_channel u_spine3 (
    .clk            (clk),
    .rst_n          (core_rst_n[CoreSpine + 3]),
    .scan_en        (scan_en),
    .advance        (advance_channel[3]),
    .core_ready     (core_ready),
    .pair_in        (spine_data[60+:20]),
    .pair_out       (tile_pair[3]),
    .env_y          (env_y[3]),
    .burst          (burst[3]),
    .ev_start       (ev_start[3]),
    .ev_end         (ev_end[3]),
    .ev_half        (ev_half[3]),
    .frac_valid     (frac_valid[3]),
    .frac           (frac[3]),
    .frac_end       (frac_end[3]),
    .thr_high       (thr_high[3]),
    .thr_low        (thr_low[3]),
    .settings_written (settings_written[3]),
    .deskew         (deskew[3]),
    .trk_en         (trk_en[3]),
    .kmin           (kmin[3]),
    .kmax           (kmax[3]),
    .floor_init     (floor_init[3]),
    .peak_init      (peak_init[3]),
    .frac_high      (frac_high[3]),
    .frac_low       (frac_low[3]),
    .timeout        (timeout[3]),
    .wmin           (wmin[3]),
    .wmax           (wmax[3]),
    .gmin           (gmin[3]),
    .gmax           (gmax[3]),
    .index_base     (index_base),
    .qualified      (qualified[3]),
    .end_half       (end_half[3]),
    .tile_threshold (tile_threshold[3]),
    .record_pointer (record_pointer[3]),
    .wrapped        (wrapped[3]),
    .read_request   (record_read[3]),
    .read_slot      (record_slot),
    .read_done      (record_done[3]),
    .read_data      (record_data[3]),
    .bist_active    (mbist_busy),
    .bist_capture   (bist_capture),
    .ram_enable     (ram_enable[3]),
    .ram_write      (ram_write[3]),
    .ram_address    (ram_address[3]),
    .ram_write_data (ram_write_data[3]),
    .ram_read_data  (ram_read_data[3])
  );

  trg_channel u_channel3 (
    .clk           (clk),
    .rst_n         (core_rst_n[CoreChannel + 3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[12+:4]),
    .scan_out      (tile_scan_out[3]),
    .valid_in      (valid_west),
    .smp_in        (tile_pair[3]),
    .coef_in       (coef),
    .coef_load     (coef_load[3]),
    .release_shift (release_shift[3]),
    .thr_high      (thr_high[3]),
    .thr_low       (thr_low[3]),
    .env_y         (env_y[3]),
    .burst         (burst[3]),
    .ev_start      (ev_start[3]),
    .ev_end        (ev_end[3]),
    .ev_half       (ev_half[3]),
    .frac_valid    (frac_valid[3]),
    .frac          (frac[3]),
    .frac_end      (frac_end[3])
  );

  trg_record_ram u_record_ram3 (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (ram_enable[3]),
    .write_enable (ram_write[3]),
    .address      (ram_address[3]),
    .write_data   (ram_write_data[3]),
    .read_data    (ram_read_data[3]),
    .bist_active  (mbist_busy),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data)
  );

  // Combine and trigger (east)
  trg_trigger u_trigger (
    .clk             (clk),
    .rst_n           (core_rst_n[CoreTrigger]),
    .advance         (advance_combine),
    .trig_arm        (trig_arm),
    .ch_en           (ch_en),
    .qualified       (qualified),
    .end_half        (end_half),
    .trigger_base    (trigger_base),
    .tile_end        (ev_end),
    .frac_valid      (frac_valid),
    .frac_end        (frac_end),
    .frac            (frac),
    .trig_strobe     (trig_strobe),
    .trig_index      (trig_index),
    .trig_mask       (trig_mask),
    .trig_frac       (trig_frac),
    .trig_frac_valid (trig_frac_valid),
    .armed           (armed),
    .triggered       (triggered)
  );

  // Coefficient commit, core side
  trg_commit_pipe u_commit_pipe (
    .clk          (clk),
    .rst_n        (core_rst_n[CoreWest]),
    .axi_rst_n    (axi_rst_n[AxiCommit]),
    .core_ready   (core_ready),
    .commit_start (commit_start),
    .coef_load    (coef_load),
    .commit_ack   (commit_ack)
  );

  // Memory test of the four SRAMs
  trg_mbist u_mbist (
    .clk             (clk),
    .rst_n           (core_rst_n[CoreMbist]),
    .scan_en         (scan_en),
    .core_ready      (core_ready),
    .start_strobe    (mbist_start),
    .busy            (mbist_busy),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_data       (bist_data),
    .bist_capture    (bist_capture),
    .read_data       (record_data),
    .done            (mbist_done),
    .fail            (mbist_fail),
    .fail_address    (mbist_address),
    .fail_bits       (mbist_bits),
    .fail_element    (mbist_element),
    .fail_background (mbist_background)
  );

  // AXI4-Lite slave and register file (north)
  trg_axi_slave u_axi_slave (
    .axi_clk        (axi_clk),
    .rst_n          (axi_rst_n[AxiSlave]),
    .core_ready     (core_ready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .address        (register_address),
    .register_write (register_write),
    .write_data     (register_write_data),
    .write_strobe   (register_write_strobe),
    .register_data  (register_data),
    .core_access    (core_access),
    .record_access  (record_access),
    .core_in_reset  (core_in_reset),
    .commit_busy    (commit_busy),
    .commit_start   (commit_start),
    .commit_ack     (commit_ack),
    .mbist_start    (mbist_start),
    .mbist_busy     (mbist_busy),
    .record_read    (record_read),
    .record_slot    (record_slot),
    .record_done    (record_done),
    .record_data    (record_data)
  );

  trg_register_file #(
    .NCOEF (NCOEF)
  ) u_register_file (
    .axi_clk        (axi_clk),
    .rst_n          (axi_rst_n[AxiRegister]),
    .address        (register_address),
    .write          (register_write),
    .write_data     (register_write_data),
    .write_strobe   (register_write_strobe),
    .read_data      (register_data),
    .core_access    (core_access),
    .record_access  (record_access),
    .core_in_reset  (core_in_reset),
    .armed          (armed),
    .triggered      (triggered),
    .commit_busy    (commit_busy),
    .record_pointer (record_pointer),
    .wrapped        (wrapped),
    .tile_threshold (tile_threshold),
    .mbist_busy     (mbist_busy),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail),
    .mbist_address  (mbist_address),
    .mbist_bits     (mbist_bits),
    .mbist_element  (mbist_element),
    .mbist_background (mbist_background),
    .settings_written (settings_written),
    .ch_en          (ch_en),
    .coef           (coef),
    .deskew         (deskew),
    .release_shift  (release_shift),
    .trk_en         (trk_en),
    .kmin           (kmin),
    .kmax           (kmax),
    .floor_init     (floor_init),
    .peak_init      (peak_init),
    .frac_high      (frac_high),
    .frac_low       (frac_low),
    .timeout        (timeout),
    .wmin           (wmin),
    .wmax           (wmax),
    .gmin           (gmin),
    .gmax           (gmax)
  );

  // The top's own chains are stitched after placement
  assign scan_out = {8'h00, tile_scan_out};

endmodule
