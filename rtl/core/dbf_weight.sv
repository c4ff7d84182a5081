// Weighting and summation for one antenna.
// Every beam has its own multiplier, which forms the three products of w * z
// over the three cycles of a sample (k1 = c(a+b), k2 = a(d-c), k3 = b(c+d)),
// fed by the broadcast operand stream a+b, a, b. One pipelined adder tree sums
// the beams for each product in turn, and the last stage combines them into
// re = k1 - k3 and im = k1 + k2. The weights sit in two EBRs (half of the beams
// each, bank as the top address bit) that are read every cycle and staged two
// samples ahead, so a new read bank reaches the products two samples later.
module dbf_weight #(
  parameter int BEAMS     = 6,
  parameter int SUM_WIDTH = 40
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          cfg_rst,

  input  logic [1:0]                    operand_phase,
  input  logic [BEAMS-1:0][16:0]        beam_operand,
  input  logic                          operand_live,

  input  logic                          read_bank,
  input  logic                          copy_request,
  input  logic                          write_enable,
  input  logic [2:0]                    write_beam,
  input  logic                          write_bank,
  input  logic [33:0]                   write_weight,

  input  logic [2:0]                    readback_beam,
  output logic [33:0]                   readback_weight,

  output logic                          sum_valid,
  output logic signed [SUM_WIDTH-1:0]   sum_re,
  output logic signed [SUM_WIDTH-1:0]   sum_im,
  output logic                          sum_live
);

  localparam int HALF      = (BEAMS + 1) / 2;
  // Three tree levels for both variants, so the pipeline is the same length
  localparam int LEVELS    = 3;

  function automatic int count_at(input int level);
    int count;
    count = BEAMS;
    for (int l = 0; l < level; l++) count = (count + 1) / 2;
    return count;
  endfunction

  function automatic logic signed [17:0] widen(input logic [16:0] value);
    return 18'(signed'(value));
  endfunction

  // Weight memories. Reads and writes never meet on one address (copies and
  // writes go to the other bank), so the read-first bypass is left out to keep
  // the EBR output path short.
  (* ram_style = "block", no_rw_check *) logic [33:0] memory_low  [0:511];
  (* ram_style = "block", no_rw_check *) logic [33:0] memory_high [0:511];

  logic       bank_held;
  logic       bank_now;
  logic [1:0] read_index;
  logic       read_active;
  logic [33:0] read_low, read_high;
  logic [33:0] read_low_reg, read_high_reg;
  logic [1:0] index_d1, index_d2;
  logic       active_d1, active_d2;
  logic       copy_pending, copy_sample;
  logic       copy_d1, copy_d2;

  assign bank_now    = (operand_phase == 2'd0) ? read_bank : bank_held;
  assign read_index  = operand_phase;
  assign read_active = (int'(operand_phase) < HALF);

  // A copy runs through a core reset, which can finish a switch
  always_ff @(posedge clk) begin
    if (operand_phase == 2'd0) bank_held <= read_bank;

    if (cfg_rst) begin
      copy_pending <= 1'b0;
      copy_sample  <= 1'b0;
    end else begin
      if (copy_request) copy_pending <= 1'b1;
      if (operand_phase == 2'd0) begin
        copy_sample  <= copy_pending || copy_request;
        copy_pending <= 1'b0;
      end
    end
  end

  // In-band writes are registered here first, because they come from one
  // place for all eight antennas. Copy writes go into the bank that is not
  // being read, so they never meet the read of the same address.
  logic        external_write, external_bank;
  logic [2:0]  external_beam;
  logic [33:0] external_weight;

  always_ff @(posedge clk) begin
    external_write  <= write_enable;
    external_beam   <= write_beam;
    external_bank   <= write_bank;
    external_weight <= write_weight;
  end

  logic        write_low, write_high;
  logic [8:0]  write_address;
  logic [33:0] write_data_low, write_data_high;
  logic        external_high;
  logic [1:0]  external_index;

  assign external_high  = (int'(external_beam) >= HALF);
  assign external_index = external_high ? 2'(int'(external_beam) - HALF) : external_beam[1:0];

  always_comb begin
    if (copy_d2 && active_d2) begin
      write_low       = 1'b1;
      write_high      = 1'b1;
      write_address   = {~bank_held, 6'd0, index_d2};
      write_data_low  = read_low_reg;
      write_data_high = read_high_reg;
    end else begin
      write_low       = external_write && !external_high;
      write_high      = external_write && external_high;
      write_address   = {external_bank, 6'd0, external_index};
      write_data_low  = external_weight;
      write_data_high = external_weight;
    end
  end

  // The EBRs come up zeroed from the bitstream, and simulation starts the same way
  initial begin
    for (int n = 0; n < 512; n++) begin
      memory_low[n]  = '0;
      memory_high[n] = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_low)  memory_low[write_address]  <= write_data_low;
    if (write_high) memory_high[write_address] <= write_data_high;
    read_low  <= memory_low[{bank_now, 6'd0, read_index}];
    read_high <= memory_high[{bank_now, 6'd0, read_index}];
  end

  always_ff @(posedge clk) begin
    read_low_reg  <= read_low;
    read_high_reg <= read_high;
    index_d1      <= read_index;
    index_d2      <= index_d1;
    active_d1     <= read_active;
    active_d2     <= active_d1;
    copy_d1       <= copy_sample && read_active;
    copy_d2       <= copy_d1;
  end

  // Staged and working weights
  logic [33:0] staged  [0:BEAMS-1];
  logic [33:0] working [0:BEAMS-1];

  always_ff @(posedge clk) begin
    if (active_d2) begin
      staged[int'(index_d2)] <= read_low_reg;
      if (int'(index_d2) + HALF < BEAMS) staged[int'(index_d2) + HALF] <= read_high_reg;
    end
    if (operand_phase == 2'd2)
      for (int b = 0; b < BEAMS; b++) working[b] <= staged[b];
  end

  always_ff @(posedge clk) begin
    readback_weight <= '0;
    for (int b = 0; b < BEAMS; b++)
      if (int'(readback_beam) == b) readback_weight <= working[b];
  end

  // Multiplier operands. Two antennas share one broadcast copy, so the phase
  // register carries keep to give each antenna its own. The weight operand is
  // formed one cycle early, for the phase that follows, so that nothing but a
  // route lies between it and the DSP input register.
  logic [BEAMS-1:0][17:0] weight_next;
  logic [1:0]             phase_reg;
  logic                   live_reg;

  (* keep *) always_ff @(posedge clk) begin
    phase_reg <= operand_phase;
  end

  always_ff @(posedge clk) begin
    if (operand_phase == 2'd0) live_reg <= operand_live;
    for (int b = 0; b < BEAMS; b++) begin
      case (operand_phase)
        2'd2:    weight_next[b] <= widen(staged[b][33:17]);
        2'd0:    weight_next[b] <= widen(working[b][16:0]) - widen(working[b][33:17]);
        default: weight_next[b] <= widen(working[b][16:0]) + widen(working[b][33:17]);
      endcase
    end
  end

  // Products. The operand and product registers are the DSP block's own, and
  // the product is registered once more in the fabric so that the route from
  // the DSP site to the adder tree gets a cycle of its own.
  logic signed [35:0]          product [0:BEAMS-1];
  logic signed [SUM_WIDTH-1:0] tree [0:LEVELS-1][0:BEAMS-1];

  for (genvar b = 0; b < BEAMS; b++) begin : g_beam
    dbf_mult18 u_mult (
      .clk (clk),
      .a   (widen(beam_operand[b])),
      .b   (weight_next[b]),
      .p   (product[b])
    );
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BEAMS; b++)
      tree[0][b] <= SUM_WIDTH'(product[b]);
  end

  // Adder tree. Its last level is folded into the combining stage below.
  always_ff @(posedge clk) begin
    for (int l = 1; l < LEVELS; l++) begin
      for (int j = 0; j < BEAMS; j++) begin
        if (j >= count_at(l))
          tree[l][j] <= '0;
        else if (2 * j + 1 < count_at(l - 1))
          tree[l][j] <= tree[l-1][2*j] + tree[l-1][2*j+1];
        else
          tree[l][j] <= tree[l-1][2*j];
      end
    end
  end

  // Phase and live flag follow the products through the tree
  logic [1:0] phase_pipe [0:LEVELS];
  logic       live_pipe  [0:LEVELS];

  always_ff @(posedge clk) begin
    phase_pipe[0] <= phase_reg;
    live_pipe[0]  <= live_reg;
    for (int l = 1; l <= LEVELS; l++) begin
      phase_pipe[l] <= phase_pipe[l-1];
      live_pipe[l]  <= live_pipe[l-1];
    end
  end

  // Combine k1, k2, k3
  logic signed [SUM_WIDTH-1:0] first_sum, imag_sum;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
      sum_live  <= 1'b0;
    end else begin
      sum_valid <= (phase_pipe[LEVELS] == 2'd2);
      if (phase_pipe[LEVELS] == 2'd2) sum_live <= live_pipe[LEVELS];
    end
    case (phase_pipe[LEVELS])
      2'd0:    first_sum <= tree[LEVELS-1][0] + tree[LEVELS-1][1];
      2'd1:    imag_sum  <= first_sum + tree[LEVELS-1][0] + tree[LEVELS-1][1];
      default: begin
        sum_re <= first_sum - (tree[LEVELS-1][0] + tree[LEVELS-1][1]);
        sum_im <= imag_sum;
      end
    endcase
  end

endmodule
