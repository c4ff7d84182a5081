// Core registers from word address 0x01000 up, and coefficient writes to the interpolators
module dbf_core_regs #(
  parameter int VARIANT = 0,
  parameter int BEAMS   = 6,
  parameter int TAPS    = 18
) (
  input  logic                   clk,
  input  logic                   cfg_rst,

  input  logic                   reg_req,
  input  logic                   reg_we,
  input  logic [19:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,
  output logic [1:0]             reg_status,

  output logic [7:0][17:0]       gain,
  output logic [7:0]             antenna_enable,
  output logic [BEAMS-1:0][1:0]  bank_complete,

  input  logic                   event_refused,
  input  logic                   event_overflow,
  input  logic [BEAMS-1:0]       event_underflow,
  input  logic [BEAMS-1:0]       event_mismatch,
  input  logic                   event_phase_mismatch,

  input  logic [BEAMS-1:0][6:0]  active_l,
  input  logic [BEAMS-1:0][7:0]  active_m,
  input  logic [BEAMS-1:0][31:0] active_freq,
  input  logic [BEAMS-1:0]       active_bank,
  input  logic [BEAMS-1:0]       active_enable,
  input  logic [BEAMS-1:0]       beam_pending,
  input  logic [BEAMS-1:0]       beam_waiting,
  input  logic [BEAMS-1:0]       shadow_valid,
  input  logic [BEAMS-1:0]       shadow_enable,
  input  logic [BEAMS-1:0]       shadow_bank,
  input  logic                   commit_busy,

  output logic [2:0]             readback_beam,
  input  logic [7:0][33:0]       readback_weight,

  output logic                   tdd_access,
  output logic                   tdd_write,
  output logic [3:0]             tdd_address,
  output logic [31:0]            tdd_wdata,
  input  logic [31:0]            tdd_answer_data,
  input  logic [1:0]             tdd_answer_status,

  output logic [BEAMS-1:0]       coef_write,
  output logic                   coef_bank,
  output logic [11:0]            coef_address,
  output logic [17:0]            coef_data,
  input  logic [BEAMS-1:0]       coef_ready
);

  localparam logic [7:0] VARIANT_CODE = (VARIANT == dbf_pkg::VARIANT_B) ? 8'h42 : 8'h41;

  function automatic logic [31:0] count_ones(input logic [BEAMS-1:0] bits);
    count_ones = '0;
    for (int b = 0; b < BEAMS; b++) count_ones += 32'(bits[b]);
  endfunction

  logic unused_data;
  assign unused_data = ^reg_wdata[31:18];

  // Beam fields padded to eight, so a three-bit beam number can index them
  logic [7:0][6:0]  l_all;
  logic [7:0][7:0]  m_all;
  logic [7:0][31:0] freq_all;
  logic [7:0]       bank_all, enable_all, pending_all, waiting_all, valid_all;
  logic [7:0]       shadow_enable_all, shadow_bank_all, ready_all;
  logic [7:0][1:0]  complete_all;
  logic [7:0]       coef_write_all;

  for (genvar b = 0; b < 8; b++) begin : g_pad
    if (b < BEAMS) begin : g_beam
      assign l_all[b]             = active_l[b];
      assign m_all[b]             = active_m[b];
      assign freq_all[b]          = active_freq[b];
      assign bank_all[b]          = active_bank[b];
      assign enable_all[b]        = active_enable[b];
      assign pending_all[b]       = beam_pending[b];
      assign waiting_all[b]       = beam_waiting[b];
      assign valid_all[b]         = shadow_valid[b];
      assign shadow_enable_all[b] = shadow_enable[b];
      assign shadow_bank_all[b]   = shadow_bank[b];
      assign ready_all[b]         = coef_ready[b];
      assign bank_complete[b]     = complete_all[b];
      assign coef_write[b]        = coef_write_all[b];
    end else begin : g_none
      assign l_all[b]             = '0;
      assign m_all[b]             = '0;
      assign freq_all[b]          = '0;
      assign bank_all[b]          = 1'b0;
      assign enable_all[b]        = 1'b0;
      assign pending_all[b]       = 1'b0;
      assign waiting_all[b]       = 1'b0;
      assign valid_all[b]         = 1'b0;
      assign shadow_enable_all[b] = 1'b0;
      assign shadow_bank_all[b]   = 1'b0;
      assign ready_all[b]         = 1'b0;
    end
  end

  logic unused_pad;
  assign unused_pad = ^{complete_all[7:BEAMS], coef_write_all[7:BEAMS]};

  // Address decode
  logic       is_build, is_gain, is_antenna, is_counter, is_complete, is_status;
  logic       is_weight, is_coef, is_tdd;
  logic [2:0] field_antenna, field_beam, coef_beam;
  logic [1:0] field_status;
  logic [2:0] field_counter;

  assign field_antenna = reg_addr[2:0];
  assign field_counter = reg_addr[2:0];
  assign field_beam    = reg_addr[2:0];
  assign field_status  = reg_addr[1:0];
  assign coef_beam     = reg_addr[15:13];

  assign is_build    = reg_addr == 20'h01001;
  assign is_gain     = reg_addr[19:3] == 17'(20'h01008 >> 3);
  assign is_antenna  = reg_addr[19:3] == 17'(20'h01010 >> 3);
  assign is_counter  = reg_addr[19:3] == 17'(20'h01040 >> 3) && reg_addr[2:0] <= 3'd5;
  assign is_complete = reg_addr[19:3] == 17'(20'h01080 >> 3) && int'(reg_addr[2:0]) < BEAMS;
  assign is_status   = reg_addr[19:5] == 15'(20'h010C0 >> 5) && int'(reg_addr[4:2]) < BEAMS;
  assign is_weight   = reg_addr[19:7] == 13'(20'h01100 >> 7) && int'(reg_addr[3:1]) < BEAMS;
  assign is_coef     = reg_addr[19:16] == 4'h1 && int'(coef_beam) < BEAMS;
  assign is_tdd      = reg_addr[19:4] == 16'(20'h01020 >> 4);

  // Counters
  logic             busy_answer;
  logic [5:0][31:0] counter;
  logic [5:0][31:0] increment;

  assign increment[0] = 32'(event_refused);
  assign increment[1] = 32'(event_overflow);
  assign increment[2] = count_ones(event_underflow);
  assign increment[3] = count_ones(event_mismatch);
  assign increment[4] = 32'(event_phase_mismatch);
  assign increment[5] = 32'(busy_answer);

  // Coefficient bank in use: active on an enabled beam, or selected by a commit
  // from the cycle it reaches the queue head until its switch
  logic coef_in_use;
  assign coef_in_use = (enable_all[coef_beam] && bank_all[coef_beam] == reg_addr[12])
                       || ((pending_all[coef_beam] || commit_busy) && shadow_enable_all[coef_beam]
                           && shadow_bank_all[coef_beam] == reg_addr[12]);

  // Access sequencing
  typedef enum logic [2:0] {READY, READBACK, COEF, TDD, STATUS} state_t;
  state_t      state;
  logic [1:0]  wait_count;
  logic [2:0]  held_antenna, held_beam;
  logic        held_part;
  logic [33:0] readback_selected;

  assign readback_selected = readback_weight[held_antenna];

  // Beam status words, selected by the address in every cycle and registered, because the beam
  // controllers lie all over the core. A status read answers from this register one cycle after
  // the request, when it holds the word of the request's address.
  logic [31:0] status_word;

  always_ff @(posedge clk)
    case (field_status)
      2'd0:    status_word <= {17'd0, l_all[reg_addr[4:2]], m_all[reg_addr[4:2]]};
      2'd1:    status_word <= freq_all[reg_addr[4:2]];
      2'd2:    status_word <= {30'd0, enable_all[reg_addr[4:2]], bank_all[reg_addr[4:2]]};
      default: status_word <= {29'd0, !valid_all[reg_addr[4:2]], waiting_all[reg_addr[4:2]],
                               pending_all[reg_addr[4:2]]};
    endcase

  always_ff @(posedge clk) begin
    if (cfg_rst) begin
      state          <= READY;
      reg_ack        <= 1'b0;
      reg_rdata      <= '0;
      reg_status     <= dbf_pkg::REG_OK;
      busy_answer    <= 1'b0;
      wait_count     <= '0;
      held_antenna   <= '0;
      held_beam      <= '0;
      held_part      <= 1'b0;
      readback_beam  <= '0;
      coef_write_all <= '0;
      coef_bank      <= 1'b0;
      coef_address   <= '0;
      coef_data      <= '0;
      tdd_access     <= 1'b0;
      tdd_write      <= 1'b0;
      tdd_address    <= '0;
      tdd_wdata      <= '0;
      counter        <= '0;
      complete_all   <= '0;
      antenna_enable <= '1;
      for (int a = 0; a < 8; a++) gain[a] <= 18'h04000;
    end else begin
      reg_ack     <= 1'b0;
      busy_answer <= 1'b0;
      coef_write_all <= '0;
      tdd_access  <= 1'b0;

      for (int n = 0; n < 6; n++) counter[n] <= counter[n] + increment[n];

      case (state)
        READY: begin
          if (reg_req) begin
            reg_rdata  <= '0;
            reg_status <= dbf_pkg::REG_OK;
            reg_ack    <= 1'b1;
            if (is_build) begin
              if (reg_we) reg_status <= dbf_pkg::REG_REFUSED;
              else        reg_rdata  <= {8'd0, 8'(TAPS), 8'(BEAMS), VARIANT_CODE};
            end else if (is_gain) begin
              if (reg_we) gain[field_antenna] <= reg_wdata[17:0];
              else        reg_rdata <= 32'(signed'(gain[field_antenna]));
            end else if (is_antenna) begin
              if (reg_we) antenna_enable[field_antenna] <= reg_wdata[0];
              else        reg_rdata <= {31'd0, antenna_enable[field_antenna]};
            end else if (is_counter) begin
              if (reg_we) counter[field_counter] <= '0;
              else        reg_rdata <= counter[field_counter];
            end else if (is_complete) begin
              if (reg_we) complete_all[field_beam] <= reg_wdata[1:0];
              else        reg_rdata <= {30'd0, complete_all[field_beam]};
            end else if (is_status) begin
              if (reg_we) begin
                reg_status <= dbf_pkg::REG_REFUSED;
              end else begin
                reg_ack <= 1'b0;
                state   <= STATUS;
              end
            end else if (is_weight) begin
              if (reg_we) begin
                reg_status <= dbf_pkg::REG_REFUSED;
              end else begin
                reg_ack       <= 1'b0;
                readback_beam <= reg_addr[3:1];
                held_antenna  <= reg_addr[6:4];
                held_part     <= reg_addr[0];
                wait_count    <= 2'd2;
                state         <= READBACK;
              end
            end else if (is_coef) begin
              if (!reg_we) begin
                reg_status <= dbf_pkg::REG_REFUSED;
              end else if (coef_in_use) begin
                reg_status  <= dbf_pkg::REG_BUSY;
                busy_answer <= 1'b1;
              end else begin
                // The flag drops on acceptance, so a commit checked before
                // the word is stored already sees the bank as incomplete
                complete_all[coef_beam] <= complete_all[coef_beam] & ~(2'b01 << reg_addr[12]);
                reg_ack      <= 1'b0;
                coef_bank    <= reg_addr[12];
                coef_address <= reg_addr[11:0];
                coef_data    <= reg_wdata[17:0];
                held_beam    <= coef_beam;
                state        <= COEF;
              end
            end else if (is_tdd) begin
              // The schedule unit answers in the cycle after it sees the access
              reg_ack     <= 1'b0;
              tdd_access  <= 1'b1;
              tdd_write   <= reg_we;
              tdd_address <= reg_addr[3:0];
              tdd_wdata   <= reg_wdata;
              wait_count  <= 2'd1;
              state       <= TDD;
            end else begin
              reg_status <= dbf_pkg::REG_BADADDR;
            end
          end
        end

        TDD: begin
          if (wait_count != 2'd0) begin
            wait_count <= wait_count - 2'd1;
          end else begin
            reg_rdata  <= tdd_answer_data;
            reg_status <= tdd_answer_status;
            reg_ack    <= 1'b1;
            state      <= READY;
          end
        end

        STATUS: begin
          reg_rdata <= status_word;
          reg_ack   <= 1'b1;
          state     <= READY;
        end

        READBACK: begin
          if (wait_count != 2'd0) begin
            wait_count <= wait_count - 2'd1;
          end else begin
            reg_rdata <= held_part ? 32'(signed'(readback_selected[16:0]))
                                   : 32'(signed'(readback_selected[33:17]));
            reg_ack   <= 1'b1;
            state     <= READY;
          end
        end

        default: begin
          if (ready_all[held_beam]) begin
            coef_write_all[held_beam] <= 1'b1;
            reg_ack                   <= 1'b1;
            state                     <= READY;
          end
        end
      endcase
    end
  end

endmodule
