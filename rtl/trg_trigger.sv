// Combine and trigger state. On an advance, the qualified ends of the enabled
// channels fire the trigger if it is armed, and the strobe, mask and index
// load at that edge. The trigger then waits for the end fraction of the
// lowest-numbered channel, which the tile gives four cycles after its output
// register loaded the end. The age of that end tells whether the fraction is
// already held, on the tile's pins now, or still to come.
module trg_trigger (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            advance,

  input  logic            trig_arm,
  input  logic [3:0]      ch_en,

  // Qualifier registers and the index base of their step
  input  logic [3:0]      qualified,
  input  logic [3:0]      end_half,
  input  logic [30:0]     trigger_base,

  // Tile outputs
  input  logic [3:0]      tile_end,
  input  logic [3:0]      frac_valid,
  input  logic [3:0]      frac_end,
  input  logic [3:0][5:0] frac,

  output logic            trig_strobe,
  output logic [31:0]     trig_index,
  output logic [3:0]      trig_mask,
  output logic [5:0]      trig_frac,
  output logic            trig_frac_valid,
  output logic            armed,
  output logic            triggered
);

  typedef enum logic [1:0] {
    Idle,
    Armed,
    WaitFraction,
    GiveFraction
  } state_t;

  state_t          state_q;
  logic            arm_q;
  logic            arm_prev_q;
  logic            arm_edge;
  logic            arm_pending_q;
  logic            advanced_q;
  logic            triggered_q;

  logic [3:0][1:0] end_age_q;
  logic [3:0][5:0] end_frac_q;
  logic [3:0][5:0] end_frac_now;

  logic [3:0]      mask;
  logic [1:0]      lowest;
  logic            fire;
  logic [1:0]      first_wait;
  logic [1:0]      select_q;
  logic [1:0]      wait_q;

  // Arm input register and edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm_q      <= 1'b0;
      arm_prev_q <= 1'b0;
      advanced_q <= 1'b0;
    end else begin
      arm_q      <= trig_arm;
      arm_prev_q <= arm_q;
      advanced_q <= advance;
    end
  end

  assign arm_edge = arm_q && !arm_prev_q;

  // End fractions and the age of each channel's last end
  for (genvar channel = 0; channel < 4; channel++) begin : g_end
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        end_age_q[channel]  <= 2'd3;
        end_frac_q[channel] <= '0;
      end else begin
        if (advanced_q && tile_end[channel]) begin
          end_age_q[channel] <= 2'd0;
        end else if (end_age_q[channel] != 2'd3) begin
          end_age_q[channel] <= end_age_q[channel] + 2'd1;
        end
        if (frac_valid[channel] && frac_end[channel]) begin
          end_frac_q[channel] <= frac[channel];
        end
      end
    end

    assign end_frac_now[channel] = (frac_valid[channel] && frac_end[channel]) ?
                                   frac[channel] : end_frac_q[channel];
  end

  // Combine
  assign mask   = qualified & ch_en;
  assign lowest = mask[0] ? 2'd0 : mask[1] ? 2'd1 : mask[2] ? 2'd2 : 2'd3;
  assign fire   = advance && (state_q == Armed) && (mask != 4'd0);

  // Edges to wait after the strobe. The fraction is on the tile's pins while
  // the end's age is 3, and held once it is older.
  assign first_wait = (end_age_q[lowest] >= 2'd2) ? 2'd0 : 2'd2 - end_age_q[lowest];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trig_strobe <= 1'b0;
      trig_index  <= '0;
      trig_mask   <= '0;
    end else begin
      trig_strobe <= fire;
      if (fire) begin
        trig_index <= {trigger_base, end_half[lowest]};
        trig_mask  <= mask;
      end
    end
  end

  // Trigger state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q         <= Idle;
      arm_pending_q   <= 1'b0;
      select_q        <= '0;
      wait_q          <= '0;
      trig_frac       <= '0;
      trig_frac_valid <= 1'b0;
    end else begin
      trig_frac_valid <= 1'b0;
      case (state_q)
        Idle: begin
          if (arm_edge) begin
            state_q <= Armed;
          end
        end
        Armed: begin
          if (fire) begin
            state_q       <= WaitFraction;
            arm_pending_q <= arm_edge;
            select_q      <= lowest;
            wait_q        <= first_wait;
          end
        end
        WaitFraction: begin
          if (arm_edge) begin
            arm_pending_q <= 1'b1;
          end
          if (wait_q == 2'd0) begin
            state_q         <= GiveFraction;
            trig_frac       <= end_frac_now[select_q];
            trig_frac_valid <= 1'b1;
          end else begin
            wait_q <= wait_q - 2'd1;
          end
        end
        GiveFraction: begin
          state_q       <= (arm_pending_q || arm_edge) ? Armed : Idle;
          arm_pending_q <= 1'b0;
        end
      endcase
    end
  end

  // Host flag: the strobe wins over an arm edge taken at the same edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      triggered_q <= 1'b0;
    end else if (fire) begin
      triggered_q <= 1'b1;
    end else if (arm_edge) begin
      triggered_q <= 1'b0;
    end
  end

  assign armed     = (state_q == Armed);
  assign triggered = triggered_q;

endmodule
