// Memory test of the four record SRAMs. A start from the host runs March C-
// over a solid and a checkerboard background, one operation a clock cycle
// through every SRAM's functional port at once. Each read comes back through
// the record writer's capture register and is compared in the next cycle, and
// the first failure of each SRAM is kept until the next start.
module trg_mbist (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             core_ready,

  // Start strobe from the slave, one axi_clk cycle
  input  logic             start_strobe,

  // Operation to the four SRAM wrappers, data as its odd and even bit
  output logic             busy,
  output logic             bist_enable,
  output logic             bist_write,
  output logic [7:0]       bist_address,
  output logic [1:0]       bist_data,
  output logic             bist_capture,

  // Capture registers of the record writers
  input  logic [3:0][63:0] read_data,

  // Results
  output logic             done,
  output logic [3:0]       fail,
  output logic [3:0][7:0]  fail_address,
  output logic [3:0][6:0]  fail_bits,
  output logic [3:0][2:0]  fail_element,
  output logic [3:0]       fail_background
);

  logic             sequencer_clk;

  logic             strobe_seen_q;
  logic             start_q;
  logic             finished_q;

  // Sequencer, holding the next operation
  logic             issuing_q;
  logic             sequence_background_q;
  logic [2:0]       sequence_element_q;
  logic [7:0]       sequence_address_q;
  logic             second_q;
  logic             paired;
  logic             descending;
  logic             address_end;
  logic             next_descending;
  logic             operation_write;
  logic             operation_one;

  // Tags of each operation by stage; stage 0 is the wrapper outputs
  logic [3:0][2:0]  stage_element_q;
  logic [3:0]       stage_background_q;
  logic [3:1][7:0]  stage_address_q;
  logic [2:1][1:0]  stage_expected_q;
  logic [3:1]       stage_read_q;
  logic             last_read;

  // Compare registers
  logic [3:0]       mismatch_q;
  logic [3:0][5:0]  low_count_q;
  logic [3:0][5:0]  high_count_q;

  function automatic logic [5:0] count_ones(input logic [31:0] bits);
    logic [5:0] count;
    count = '0;
    for (int index = 0; index < 32; index++) begin
      count = count + 6'(bits[index]);
    end
    return count;
  endfunction

  // Start, taken at the strobe's first clk edge. It stays on the free-running
  // clock, since it opens the gates below.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_seen_q <= 1'b0;
      start_q       <= 1'b0;
    end else begin
      strobe_seen_q <= start_strobe;
      start_q       <= start_strobe && !strobe_seen_q && core_ready && !busy;
    end
  end

  // Sequencer, stages and BUSY run from the start to DONE. The stages are
  // empty by the time the gate closes.
  trg_clock_gate u_sequencer_gate (
    .clk         (clk),
    .enable      (start_q || busy || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (sequencer_clk)
  );

  // Next operation
  assign paired          = (sequence_element_q != 3'd0) && (sequence_element_q != 3'd5);
  assign descending      = (sequence_element_q == 3'd3) || (sequence_element_q == 3'd4);
  assign next_descending = (sequence_element_q == 3'd2) || (sequence_element_q == 3'd3);
  assign address_end     = descending ? (sequence_address_q == 8'h00) : (sequence_address_q == 8'hFF);

  always_ff @(posedge sequencer_clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing_q             <= 1'b0;
      sequence_background_q <= 1'b0;
      sequence_element_q    <= '0;
      sequence_address_q    <= '0;
      second_q              <= 1'b0;
    end else if (start_q) begin
      issuing_q             <= 1'b1;
      sequence_background_q <= 1'b0;
      sequence_element_q    <= '0;
      sequence_address_q    <= '0;
      second_q              <= 1'b0;
    end else if (issuing_q) begin
      if (paired && !second_q) begin
        second_q <= 1'b1;
      end else begin
        second_q <= 1'b0;
        if (!address_end) begin
          sequence_address_q <= descending ? sequence_address_q - 8'd1 : sequence_address_q + 8'd1;
        end else if (sequence_element_q != 3'd5) begin
          sequence_element_q <= sequence_element_q + 3'd1;
          sequence_address_q <= next_descending ? 8'hFF : 8'h00;
        end else if (!sequence_background_q) begin
          sequence_background_q <= 1'b1;
          sequence_element_q    <= '0;
          sequence_address_q    <= '0;
        end else begin
          issuing_q <= 1'b0;
        end
      end
    end
  end

  // Element 0 writes "0"; the others read first, then write the complement
  assign operation_write = (sequence_element_q == 3'd0) || second_q;
  assign operation_one   = paired && (second_q ^ !sequence_element_q[0]);

  // Operation to the wrappers, and the stages that meet its read data
  assign last_read = stage_read_q[3] && stage_background_q[3] && (stage_element_q[3] == 3'd5) &&
                     (stage_address_q[3] == 8'hFF);

  always_ff @(posedge sequencer_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable        <= 1'b0;
      bist_write         <= 1'b0;
      bist_address       <= '0;
      bist_data          <= '0;
      stage_element_q    <= '0;
      stage_background_q <= '0;
      stage_address_q    <= '0;
      stage_expected_q   <= '0;
      stage_read_q       <= '0;
      finished_q         <= 1'b0;
    end else begin
      bist_enable        <= issuing_q;
      bist_write         <= issuing_q && operation_write;
      bist_address       <= sequence_address_q;
      bist_data          <= {operation_one ^ (sequence_background_q && !sequence_address_q[0]),
                             operation_one ^ (sequence_background_q && sequence_address_q[0])};
      stage_element_q    <= {stage_element_q[2:0], sequence_element_q};
      stage_background_q <= {stage_background_q[2:0], sequence_background_q};
      stage_address_q    <= {stage_address_q[2:1], bist_address};
      stage_expected_q   <= {stage_expected_q[1], bist_data};
      stage_read_q       <= {stage_read_q[2:1], bist_enable && !bist_write};
      finished_q         <= last_read;
    end
  end

  assign bist_capture = stage_read_q[1];

  always_ff @(posedge sequencer_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else if (start_q) begin
      busy <= 1'b1;
      done <= 1'b0;
    end else if (finished_q) begin
      busy <= 1'b0;
      done <= 1'b1;
    end
  end

  // One comparator and one set of results for each SRAM
  for (genvar c = 0; c < 4; c++) begin : g_sram
    logic        result_clk;
    logic [63:0] differ;

    assign differ = read_data[c] ^ {32{stage_expected_q[2]}};

    always_ff @(posedge sequencer_clk or negedge rst_n) begin
      if (!rst_n) begin
        mismatch_q[c]   <= 1'b0;
        low_count_q[c]  <= '0;
        high_count_q[c] <= '0;
      end else begin
        mismatch_q[c]   <= stage_read_q[2] && (|differ);
        low_count_q[c]  <= count_ones(differ[31:0]);
        high_count_q[c] <= count_ones(differ[63:32]);
      end
    end

    // Open on an accepted start and on the first failure
    trg_clock_gate u_result_gate (
      .clk         (clk),
      .enable      (start_q || (mismatch_q[c] && !fail[c]) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk or negedge rst_n) begin
      if (!rst_n) begin
        fail[c]            <= 1'b0;
        fail_address[c]    <= '0;
        fail_bits[c]       <= '0;
        fail_element[c]    <= '0;
        fail_background[c] <= 1'b0;
      end else if (start_q) begin
        fail[c]            <= 1'b0;
        fail_address[c]    <= '0;
        fail_bits[c]       <= '0;
        fail_element[c]    <= '0;
        fail_background[c] <= 1'b0;
      end else if (mismatch_q[c] && !fail[c]) begin
        fail[c]            <= 1'b1;
        fail_address[c]    <= stage_address_q[3];
        fail_bits[c]       <= 7'(low_count_q[c]) + 7'(high_count_q[c]);
        fail_element[c]    <= stage_element_q[3];
        fail_background[c] <= stage_background_q[3];
      end
    end
  end

endmodule
