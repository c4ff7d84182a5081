// Training of the eight link lanes on live traffic.
// All DELAYF taps are stepped together through the sweep, and each lane scores a point good when
// its aligner finds the sync slots within the dwell time. Each lane then goes to the middle of its
// longest good run. If lane 0 ends up with its word boundary two or three bits late, the link
// CLKDIVF is slipped by one edge-clock cycle, so the boundary sits at a fixed bit offset on every
// power-up. The search at the final taps looks for the frame boundary on all lanes at once, and
// the searches after a word slip or a failed deskew look only next to the boundary found. A search
// or deskew that fails is tried again at the same taps at most twice, the frame search at most
// once. When the first block after training is bad and nothing was tried again, the frame search
// goes on once without the places taken. The time to lock stays bounded, and after that the whole
// sweep starts over from its first point.
module dbf_link_train #(
  parameter int LANES        = 8,
  parameter int SWEEP_POINTS = 32,
  parameter int POINT_TAPS   = 4,
  parameter int DWELL_CYCLES = 160
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             retrain,

  output logic [LANES-1:0] delay_load_n,
  output logic [LANES-1:0] delay_move,
  output logic             delay_direction,
  output logic             word_slip,

  output logic             align_restart,
  output logic             align_exclude,
  output logic             align_frame,
  output logic             align_near,
  output logic             align_freeze,
  input  logic [LANES-1:0] align_found,
  input  logic             lane0_late,

  output logic             deskew_start,
  input  logic             deskew_done,
  input  logic             deskew_error,
  input  logic             trial_failed,

  output logic             trained
);

  // The frame search waits for two blocks of history, for the first eight cycles of reports,
  // which the deskew never takes, and then for block 0 or block 1 of a frame, which comes at
  // most seven blocks later. Its lanes report thirteen cycles after the first lane of that
  // block, once the last lane has seen it and the deskew has taken the places. A search that goes
  // on after a bad first block has its history already. The near search waits at most a block.
  // Each dwell has two cycles to spare.
  localparam int BLOCK_CYCLES = 40;
  localparam int FRAME_DWELL  = 9 * BLOCK_CYCLES + 23;
  localparam int RESUME_DWELL = 7 * BLOCK_CYCLES + 23;
  localparam int NEAR_DWELL   = BLOCK_CYCLES + 2;

  localparam int POINT_BITS = $clog2(SWEEP_POINTS + 1);
  localparam int TAP_BITS   = $clog2(SWEEP_POINTS * POINT_TAPS + 1);
  localparam int WAIT_BITS  = $clog2((DWELL_CYCLES > FRAME_DWELL ? DWELL_CYCLES : FRAME_DWELL) + 1) + 1;
  localparam int RETRIES    = 2;

  typedef enum logic [3:0] {
    LOAD, DWELL, SCORE, COMPARE, BEST, STEP, CENTER_LOAD, CENTER_STEP, HUNT, SLIP, DESKEW, READY
  } state_t;

  state_t                state;
  logic [WAIT_BITS-1:0]  wait_count;
  logic [POINT_BITS-1:0] point;
  logic [TAP_BITS-1:0]   step_count;
  logic                  move_phase;
  logic                  slipped;
  logic [1:0]            retries;
  logic                  frame_retried;
  logic                  resumed;
  logic                  first_point;
  logic [WAIT_BITS-1:0]  hunt_dwell;
  logic                  hunt_end;
  logic                  retrain_seen;

  logic [POINT_BITS-1:0] run_start  [LANES];
  logic [POINT_BITS-1:0] run_length [LANES];
  logic [POINT_BITS-1:0] best_start [LANES];
  logic [POINT_BITS-1:0] best_length[LANES];
  logic [TAP_BITS-1:0]   target     [LANES];
  logic [LANES-1:0]      lane_usable;
  logic [LANES-1:0]      longer;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      target[l] = TAP_BITS'((32'(best_start[l]) + 32'(best_length[l] >> 1)) * POINT_TAPS);
      lane_usable[l] = best_length[l] != 0;
    end
  end

  assign delay_direction = 1'b0;

  // The end of a search is found a cycle ahead. Every way into HUNT clears the count, and the
  // dwell settles long before the count reaches it.
  always_ff @(posedge clk) begin
    hunt_dwell <= !align_frame ? WAIT_BITS'(NEAR_DWELL) : resumed ? WAIT_BITS'(RESUME_DWELL)
                                                                : WAIT_BITS'(FRAME_DWELL);
    hunt_end   <= wait_count + 1'b1 == hunt_dwell;
  end

  always_ff @(posedge clk)
    for (int l = 0; l < LANES; l++) longer[l] <= run_length[l] > best_length[l];

  // The retrain request comes from the far end of the deframer and fans out to every register
  // here, so it is registered first. A cycle later makes no difference after 64 blocks.
  always_ff @(posedge clk) retrain_seen <= retrain && !rst;

  always_ff @(posedge clk) begin
    if (rst || retrain_seen) begin
      state         <= LOAD;
      wait_count    <= '0;
      point         <= '0;
      step_count    <= '0;
      move_phase    <= 1'b0;
      slipped       <= 1'b0;
      retries       <= '0;
      frame_retried <= 1'b0;
      resumed       <= 1'b0;
      first_point   <= 1'b1;
      delay_load_n  <= '0;
      delay_move    <= '0;
      word_slip     <= 1'b0;
      align_restart <= 1'b1;
      align_exclude <= 1'b0;
      align_frame   <= 1'b0;
      align_near    <= 1'b0;
      align_freeze  <= 1'b0;
      deskew_start  <= 1'b0;
      trained       <= 1'b0;
      for (int l = 0; l < LANES; l++) begin
        run_start[l]   <= '0;
        run_length[l]  <= '0;
        best_start[l]  <= '0;
        best_length[l] <= '0;
      end
    end else begin
      align_restart <= 1'b0;
      align_exclude <= 1'b0;
      deskew_start  <= 1'b0;
      word_slip     <= 1'b0;
      delay_move    <= '0;

      case (state)
        // Taps back to zero, and the sweep starts over from its first point
        LOAD: begin
          delay_load_n  <= '0;
          point         <= '0;
          first_point   <= 1'b1;
          retries       <= '0;
          frame_retried <= 1'b0;
          resumed       <= 1'b0;
          trained       <= 1'b0;
          align_freeze  <= 1'b0;
          align_frame   <= 1'b0;
          align_near    <= 1'b0;
          wait_count   <= wait_count + 1'b1;
          if (wait_count == 3) begin
            delay_load_n  <= '1;
            wait_count    <= '0;
            align_restart <= 1'b1;
            state         <= DWELL;
          end
        end

        DWELL: begin
          wait_count <= wait_count + 1'b1;
          if (wait_count == WAIT_BITS'(DWELL_CYCLES)) state <= SCORE;
        end

        // Longest good run per lane. The first point drops the runs of an earlier sweep.
        SCORE: begin
          for (int l = 0; l < LANES; l++) begin
            if (align_found[l]) begin
              if (run_length[l] == 0 || first_point) run_start[l] <= point;
              run_length[l] <= first_point ? POINT_BITS'(1) : run_length[l] + 1'b1;
            end else begin
              run_length[l] <= '0;
            end
          end
          state <= COMPARE;
        end

        COMPARE: state <= BEST;

        BEST: begin
          first_point <= 1'b0;
          for (int l = 0; l < LANES; l++) begin
            if (longer[l] || first_point) begin
              best_length[l] <= run_length[l];
              best_start[l]  <= run_start[l];
            end
          end
          wait_count <= '0;
          step_count <= '0;
          if (point == POINT_BITS'(SWEEP_POINTS - 1)) begin
            state <= CENTER_LOAD;
          end else begin
            point <= point + 1'b1;
            state <= STEP;
          end
        end

        // DELAYF moves on the rising edge of MOVE, so steps are two cycles apart
        STEP: begin
          move_phase <= ~move_phase;
          if (!move_phase) begin
            delay_move <= '1;
            step_count <= step_count + 1'b1;
          end else if (step_count == TAP_BITS'(POINT_TAPS)) begin
            align_restart <= 1'b1;
            wait_count    <= '0;
            state         <= DWELL;
          end
        end

        CENTER_LOAD: begin
          delay_load_n <= '0;
          wait_count   <= wait_count + 1'b1;
          step_count   <= '0;
          move_phase   <= 1'b0;
          if (wait_count == 3) begin
            delay_load_n <= '1;
            wait_count   <= '0;
            if (lane_usable == '1) state <= CENTER_STEP;
            else                   state <= LOAD;
          end
        end

        CENTER_STEP: begin
          move_phase <= ~move_phase;
          if (!move_phase) begin
            for (int l = 0; l < LANES; l++) delay_move[l] <= step_count < target[l];
            step_count <= step_count + 1'b1;
          end else if (step_count == TAP_BITS'(SWEEP_POINTS * POINT_TAPS)) begin
            align_restart <= 1'b1;
            align_frame   <= 1'b1;
            wait_count    <= '0;
            state         <= HUNT;
          end
        end

        // Search at the final taps, then fix the word boundary of lane 0
        HUNT: begin
          wait_count <= wait_count + 1'b1;
          if (hunt_end) begin
            wait_count <= '0;
            if (align_found != '1) begin
              if (retries != 2'(RETRIES) && !(align_frame && frame_retried)) begin
                retries       <= retries + 1'b1;
                frame_retried <= frame_retried || align_frame;
                resumed       <= 1'b0;
                align_restart <= 1'b1;
              end else begin
                state <= LOAD;
              end
            end else if (lane0_late && !slipped) begin
              word_slip <= 1'b1;
              slipped   <= 1'b1;
              state     <= SLIP;
            end else begin
              align_freeze <= 1'b1;
              deskew_start <= 1'b1;
              state        <= DESKEW;
            end
          end
        end

        SLIP: begin
          wait_count <= wait_count + 1'b1;
          if (wait_count == 15) begin
            wait_count    <= '0;
            align_restart <= 1'b1;
            align_frame   <= 1'b0;
            align_near    <= 1'b1;
            state         <= HUNT;
          end
        end

        DESKEW: begin
          if (deskew_error) begin
            align_freeze <= 1'b0;
            wait_count   <= '0;
            if (retries != 2'(RETRIES)) begin
              retries       <= retries + 1'b1;
              align_restart <= 1'b1;
              align_frame   <= 1'b0;
              align_near    <= 1'b1;
              state         <= HUNT;
            end else begin
              state <= LOAD;
            end
          end else if (deskew_done) begin
            trained <= 1'b1;
            state   <= READY;
          end
        end

        // The first block was bad, so the places taken are marked and the frame search goes on
        // at the same taps. A slip made for them is undone by the next one if needed. This takes
        // the place of both retries, and comes only when none was used, to keep the lock time.
        READY: begin
          if (trial_failed) begin
            trained      <= 1'b0;
            align_freeze <= 1'b0;
            wait_count   <= '0;
            if (retries == '0 && !frame_retried) begin
              retries       <= 2'(RETRIES);
              frame_retried <= 1'b1;
              resumed       <= 1'b1;
              slipped       <= 1'b0;
              align_exclude <= 1'b1;
              align_frame   <= 1'b1;
              align_near    <= 1'b0;
              state         <= HUNT;
            end else begin
              state <= LOAD;
            end
          end
        end

        default: state <= LOAD;
      endcase
    end
  end

endmodule
