// TDD blanking schedule for all eight antennas. The host fills a shadow schedule and commits
// it for a link frame Fc, and the schedule goes live with position 0 on the sample carrying
// signal time 0 of Fc. We keep our own copy of the output frame and signal time, advance it
// once per sample, and check it against the frame timer whenever the timer is in step, so the
// schedule survives a core reset with the clock running and is dropped when the timing moved.
module dbf_tdd #(
  parameter int OUTPUT_SLOT   = 48,
  parameter int OUTPUT_FRAMES = 1,
  parameter int COPIES        = 4
) (
  input  logic              clk,
  input  logic              cfg_rst,
  input  logic              core_rst,
  input  logic [1:0]        sample_phase,

  input  logic [6:0]        slot,
  input  logic [15:0]       frame,
  input  logic              timer_aligned,
  input  logic              timer_numbered,

  input  logic              access,
  input  logic              write,
  input  logic [3:0]        address,
  input  logic [31:0]       wdata,
  output logic [31:0]       answer_data,
  output logic [1:0]        answer_status,

  output logic [COPIES-1:0] transmit
);

  localparam int FRAME_SLOTS = 80;
  localparam logic [6:0] LAST_SAMPLE = 7'(FRAME_SLOTS - 1);

  logic unused_data;
  assign unused_data = ^wdata[31:20];

  // Timer view of the sample handed over in this period
  logic        after_output, in_step_now;
  logic [6:0]  timer_sample;
  logic [15:0] timer_frame;

  assign after_output = slot >= 7'(OUTPUT_SLOT);
  assign timer_sample = after_output ? slot - 7'(OUTPUT_SLOT) : slot + 7'(FRAME_SLOTS - OUTPUT_SLOT);
  assign timer_frame  = frame - 16'(OUTPUT_FRAMES) - (after_output ? 16'd0 : 16'd1);
  assign in_step_now  = timer_aligned && timer_numbered && !core_rst;

  // Shadow schedule and its checks, registered for the commit decision
  logic [19:0] shadow_period, shadow_on, shadow_off;
  logic        shadow_enable;
  logic        shadow_valid, shadow_forward, shadow_empty;

  always_ff @(posedge clk) begin
    shadow_valid   <= !shadow_enable
                      || (shadow_period != '0 && shadow_on < shadow_period && shadow_off < shadow_period);
    shadow_forward <= shadow_on < shadow_off;
    shadow_empty   <= shadow_on == shadow_off;
  end

  // Schedule state
  logic [19:0]       active_period, active_last, active_on, active_off;
  logic              active_enable, active_forward, active_empty;
  logic [15:0]       commit_frame, anchor_before;
  logic              pending, dropped, anchored, synced;
  logic [15:0]       copy_frame;
  logic [6:0]        copy_sample;
  logic              copy_valid, reload;
  logic [19:0]       position, position_plus, lead_position;
  logic              anchor_next, wrap_next;
  logic [15:0]       snapshot_frame;
  logic [6:0]        snapshot_sample;
  logic              snapshot_in_step, in_step, agree;
  logic [COPIES-1:0] transmit_copy;

  // Commit check
  logic [15:0] distance;
  logic        ahead, checked, accept;

  assign distance = wdata[15:0] - copy_frame;
  assign ahead    = distance != 16'd0 && !distance[15]
                    && !(distance == 16'd1 && copy_sample == LAST_SAMPLE);
  assign checked  = synced && !(in_step && !agree);
  assign accept   = checked && !pending && ahead && shadow_valid;

  // Window of the next sample
  logic mismatch, confirmed, anchored_next, after_on, before_off, window, transmit_next;

  assign mismatch      = in_step && copy_valid && !agree;
  assign confirmed     = in_step && copy_valid && agree;
  assign anchored_next = (anchored || anchor_next) && !mismatch;
  assign after_on      = lead_position >= active_on;
  assign before_off    = lead_position < active_off;
  assign window        = !active_empty && (active_forward ? (after_on && before_off)
                                                          : (after_on || before_off));
  assign transmit_next = !active_enable || (anchored_next && confirmed && window);

  always_ff @(posedge clk) begin
    if (cfg_rst) begin
      shadow_period    <= 20'd1;
      shadow_on        <= '0;
      shadow_off       <= '0;
      shadow_enable    <= 1'b0;
      active_period    <= 20'd1;
      active_last      <= '0;
      active_on        <= '0;
      active_off       <= '0;
      active_enable    <= 1'b0;
      active_forward   <= 1'b0;
      active_empty     <= 1'b1;
      commit_frame     <= '0;
      anchor_before    <= '0;
      pending          <= 1'b0;
      dropped          <= 1'b0;
      anchored         <= 1'b0;
      synced           <= 1'b0;
      copy_frame       <= '0;
      copy_sample      <= '0;
      copy_valid       <= 1'b0;
      reload           <= 1'b0;
      position         <= '0;
      position_plus    <= '0;
      lead_position    <= '0;
      anchor_next      <= 1'b0;
      wrap_next        <= 1'b0;
      snapshot_frame   <= '0;
      snapshot_sample  <= '0;
      snapshot_in_step <= 1'b0;
      in_step          <= 1'b0;
      agree            <= 1'b0;
      answer_data      <= '0;
      answer_status    <= dbf_pkg::REG_OK;
    end else begin
      // Register access
      if (access) begin
        answer_data   <= '0;
        answer_status <= dbf_pkg::REG_OK;
        if (write) begin
          case (address)
            4'h0, 4'h1, 4'h2, 4'h3: begin
              if (pending) begin
                answer_status <= dbf_pkg::REG_BUSY;
              end else begin
                case (address[1:0])
                  2'd0:    shadow_period <= wdata[19:0];
                  2'd1:    shadow_on     <= wdata[19:0];
                  2'd2:    shadow_off    <= wdata[19:0];
                  default: shadow_enable <= wdata[0];
                endcase
              end
            end
            4'h4: begin
              if (accept) begin
                pending       <= 1'b1;
                dropped       <= 1'b0;
                commit_frame  <= wdata[15:0];
                anchor_before <= wdata[15:0] - 16'd1;
              end else begin
                answer_status <= dbf_pkg::REG_REFUSED;
              end
            end
            4'h5, 4'h6, 4'h7, 4'h8, 4'h9, 4'hA: answer_status <= dbf_pkg::REG_REFUSED;
            default: answer_status <= dbf_pkg::REG_BADADDR;
          endcase
        end else begin
          case (address)
            4'h0: answer_data <= 32'(shadow_period);
            4'h1: answer_data <= 32'(shadow_on);
            4'h2: answer_data <= 32'(shadow_off);
            4'h3: answer_data <= 32'(shadow_enable);
            4'h4: answer_data <= 32'(commit_frame);
            4'h5: answer_data <= {25'd0, transmit_copy[0], synced, dropped, anchored,
                                  active_enable && !anchored, pending, active_enable};
            4'h6: answer_data <= {9'd0, copy_sample, copy_frame};
            4'h7: answer_data <= 32'(position);
            4'h8: answer_data <= 32'(active_period);
            4'h9: answer_data <= 32'(active_on);
            4'hA: answer_data <= 32'(active_off);
            default: answer_status <= dbf_pkg::REG_BADADDR;
          endcase
        end
      end

      // Sample period: find the anchor and the period end, then the next position and the
      // schedule, then the window. Each step has a whole cycle.
      case (sample_phase)
        2'd0: begin
          snapshot_frame   <= timer_frame;
          snapshot_sample  <= timer_sample;
          snapshot_in_step <= in_step_now;
          if (reload) begin
            copy_frame  <= timer_frame;
            copy_sample <= timer_sample;
            reload      <= 1'b0;
          end
          anchor_next   <= pending && copy_sample == LAST_SAMPLE && copy_frame == anchor_before;
          wrap_next     <= position == active_last;
          position_plus <= position + 20'd1;
        end

        2'd1: begin
          in_step       <= snapshot_in_step;
          agree         <= copy_frame == snapshot_frame && copy_sample == snapshot_sample;
          lead_position <= (anchor_next || wrap_next) ? 20'd0 : position_plus;
          if (anchor_next) begin
            active_period  <= shadow_period;
            active_last    <= shadow_period - 20'd1;
            active_on      <= shadow_on;
            active_off     <= shadow_off;
            active_enable  <= shadow_enable;
            active_forward <= shadow_forward;
            active_empty   <= shadow_empty;
            pending        <= 1'b0;
          end
        end

        2'd2: begin
          position      <= lead_position;
          anchored      <= anchored_next;
          synced        <= confirmed;

          if (in_step && !confirmed) begin
            copy_valid <= 1'b1;
            reload     <= 1'b1;
          end

          if (mismatch && pending) begin
            pending <= 1'b0;
            dropped <= 1'b1;
          end

          if (copy_sample == LAST_SAMPLE) begin
            copy_sample <= '0;
            copy_frame  <= copy_frame + 16'd1;
          end else begin
            copy_sample <= copy_sample + 7'd1;
          end
        end

        default: ;
      endcase
    end
  end

  // One decision register per antenna pair, kept apart so that synthesis does not merge them
  // into one register with a fan-out across the die
  (* keep *) always_ff @(posedge clk) begin
    if (cfg_rst)                  transmit_copy <= '1;
    else if (sample_phase == 2'd2) transmit_copy <= {COPIES{transmit_next}};
  end

  assign transmit = transmit_copy;

endmodule
