`timescale 1ns / 1ps
// Top-level testbench of dbf_top, driven by the case files in tests/cases
module dbf_tb;

  parameter int VARIANT = 0;
  parameter int PHY_RESET_CYCLES = 64;
  parameter int PHY_WAIT_CYCLES = 512;

  localparam real T_REF = 1000.0 / 30.0;
  localparam real T_SAMPLE = T_REF;
  localparam real T_BIT = T_REF / 16.0;
  localparam real T_BLOCK = 10.0 * T_SAMPLE;
  localparam real T_FRAME = 80.0 * T_SAMPLE;
  localparam real T_ORIGIN = 450.0 * T_REF;
  localparam int  SLOTS_PER_FRAME = 320;
  localparam int  BITS_PER_SLOT = 4;
  localparam int  FULL_SCALE_QUARTER = 8192;
  localparam logic [31:0] SHELL_ID = 32'h44420100;

  // Check tally
  int checks_passed = 0;
  int checks_failed = 0;
  int shown = 0;

  task automatic check(input bit ok, input string name, input string detail);
    if (ok) checks_passed++;
    else checks_failed++;
    $display("check %-24s %s  %s", name, ok ? "PASS" : "FAIL", detail);
  endtask

  function automatic void note_failure(input string text);
    if (shown < 200) $display("  %0.3f ns: %s", $realtime, text);
    shown++;
  endfunction

  // Pins
  logic        link_clk_p = 1'b0;
  logic [7:0]  link_data_p = 8'h00;
  wire  [15:0] dac_data_p;
  wire         dac_fclk_p;
  logic        dac_ref_clk = 1'b0;
  logic        sup_clk = 1'b0;
  logic        rgmii_rxc = 1'b0;
  logic        rgmii_rx_ctl = 1'b0;
  logic [3:0]  rgmii_rxd = 4'h0;
  wire         rgmii_txc;
  wire         rgmii_tx_ctl;
  wire  [3:0]  rgmii_txd;
  wire         phy_mdc;
  wire         phy_reset_n;
  tri1         phy_mdio;
  wire         spi_sclk;
  wire         spi_mosi;
  wire         dac_spi_cs_n;
  wire         clk_spi_cs_n;
  tri1         spi_miso;
  wire         dac_reset_n;
  wire         dac_tx_enable;

`ifdef GATE
  dbf_top dut (
`elsif PHY_RESET_PARAMETERS
  dbf_top #(.VARIANT(VARIANT), .PHY_RESET_CYCLES(PHY_RESET_CYCLES), .PHY_WAIT_CYCLES(PHY_WAIT_CYCLES)) dut (
`else
  dbf_top #(.VARIANT(VARIANT)) dut (
`endif
    .link_clk_p, .link_data_p, .dac_data_p, .dac_fclk_p, .dac_ref_clk, .sup_clk,
    .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .phy_mdc, .phy_reset_n, .phy_mdio, .spi_sclk, .spi_mosi, .dac_spi_cs_n,
    .clk_spi_cs_n, .spi_miso, .dac_reset_n, .dac_tx_enable
  );

  // PHY and SPI targets on the board
  logic phy_drive;
  logic phy_value;
  logic dac_spi_drive;
  logic dac_spi_value;
  logic clock_spi_drive;
  logic clock_spi_value;

  assign phy_mdio = phy_drive ? phy_value : 1'bz;
  assign spi_miso = dac_spi_drive ? dac_spi_value : clock_spi_drive ? clock_spi_value : 1'bz;

  // With the real lengths the PHY holds the pins to what it needs itself (assumed, 10 ms of reset
  // and 100 us before MDIO), and with the short ones to the lengths asked of the unit
  localparam bit  PHY_REAL_LENGTHS = PHY_RESET_CYCLES >= 262144;
  localparam real PHY_RESET_MIN_NS = PHY_REAL_LENGTHS ? 10.0e6 : PHY_RESET_CYCLES * 40.0 * 0.9999;
  localparam real PHY_WAIT_MIN_NS = PHY_REAL_LENGTHS ? 100.0e3 : PHY_WAIT_CYCLES * 40.0 * 0.9999;

  dbf_tb_phy #(.ADDRESS(5'd1), .RESET_MIN_NS(PHY_RESET_MIN_NS), .WAIT_MIN_NS(PHY_WAIT_MIN_NS)) phy (
    .reset_n(phy_reset_n), .mdc(phy_mdc), .mdio(phy_mdio), .drive(phy_drive), .value(phy_value)
  );

  dbf_tb_spi_target #(.NAME("DAC")) dac_spi (
    .sclk(spi_sclk), .mosi(spi_mosi), .cs_n(dac_spi_cs_n), .other_cs_n(clk_spi_cs_n),
    .drive(dac_spi_drive), .value(dac_spi_value)
  );

  dbf_tb_spi_target #(.NAME("clock chip")) clock_spi (
    .sclk(spi_sclk), .mosi(spi_mosi), .cs_n(clk_spi_cs_n), .other_cs_n(dac_spi_cs_n),
    .drive(clock_spi_drive), .value(clock_spi_value)
  );

  // Case settings
  string case_dir;
  string case_name;
  int    case_variant = -1;
  int    case_frames = 0;
  real   link_ppm = 0.0;
  real   link_phase_ns = 0.0;
  real   lane_skew_ui[8];
  int    mgmt_deadline_frame = -1;
  real   latency_low = 132.0 * T_SAMPLE;
  real   latency_high = 132.0 * T_SAMPLE + 300.0;
  int    seed = 1;
  bit    files_ok = 1'b1;
  real   unknown_from = 13000.0;
  real   phy_ppm_setting = 0.0;
  real   sup_ppm_setting = 0.0;
  bit    phy_ppm_given = 0;
  bit    sup_ppm_given = 0;
  bit    phy_clock_stops = 0;
  int    mdio_frames_wanted = -1;
  int    phy_resets_wanted = -1;
  bit    host_waits_for_resets = 1;
  real   reply_wait_us = 100.0;
  int    spi_transfers_wanted = -1;
  int    capture_frame = -1;
  int    capture_offset = 0;
  int    start_frame = -1;
  bit    output_timing_kept = 0;
  int    tdd_frame[$];
  int    tdd_period[$];
  int    tdd_on[$];
  int    tdd_enable[$];
  int    reset_slot_wanted[$];

  // Case data
  logic [31:0] link_words[$];
  logic [7:0]  frame_pool[$];
  int          frame_start[$];
  int          frame_length[$];
  int          free_frame[$];
  int          free_start[$];
  logic [7:0]  free_pool[$];
  real         request_time[$];
  int          request_frame[$];
  int          reply_frame[$];
  byte         expect_flag[$];
  logic [255:0] expect_value[$];
  logic [255:0] expect_other[$];
  real         event_time[$];
  string       event_kind[$];
  int          event_arg0[$];
  logic [31:0] event_arg1[$];
  real         event_ppm[$];
  int          event_aim_frame[$];
  int          event_aim_first[$];
  int          event_aim_last[$];

  // Aim of a link_reset_at_mark event, in place of a frame
  localparam int AIM_MARK = -2;

  // Case file reading
  function automatic int hex_digit(input byte c);
    if (c >= "0" && c <= "9") return c - "0";
    if (c >= "a" && c <= "f") return c - "a" + 10;
    if (c >= "A" && c <= "F") return c - "A" + 10;
    return -1;
  endfunction

  function automatic string trimmed(input string text);
    int first;
    int last;
    first = 0;
    last = text.len() - 1;
    while (first <= last && (text[first] == " " || text[first] == "\t")) first++;
    while (last >= first && (text[last] == " " || text[last] == "\t" ||
                             text[last] == "\n" || text[last] == "\r")) last--;
    if (last < first) return "";
    return text.substr(first, last);
  endfunction

  task automatic read_settings;
    int    file;
    string line;
    string key;
    string value;
    int    equals;
    int    count;
    int    position;
    int    schedule[5];
    file = $fopen({case_dir, "/case.txt"}, "r");
    if (file == 0) begin
      check(0, "case files", {"missing ", case_dir, "/case.txt"});
      files_ok = 0;
      return;
    end
    while ($fgets(line, file) > 0) begin
      line = trimmed(line);
      if (line.len() == 0 || line[0] == "#") continue;
      equals = -1;
      for (position = 0; position < line.len(); position++)
        if (line[position] == "=" && equals < 0) equals = position;
      if (equals < 1) begin
        check(0, "case files", {"bad line in case.txt: ", line});
        files_ok = 0;
        continue;
      end
      key = trimmed(line.substr(0, equals - 1));
      value = "";
      if (equals + 1 < line.len()) value = trimmed(line.substr(equals + 1, line.len() - 1));
      if (key == "variant") begin
        if (value == "A" || value == "0") case_variant = 0;
        else if (value == "B" || value == "1") case_variant = 1;
      end else if (key == "frames") count = $sscanf(value, "%d", case_frames);
      else if (key == "link_ppm") count = $sscanf(value, "%f", link_ppm);
      else if (key == "link_phase_ns") count = $sscanf(value, "%f", link_phase_ns);
      else if (key == "lane_skew_ui") begin
        count = $sscanf(value, "%f %f %f %f %f %f %f %f", lane_skew_ui[0], lane_skew_ui[1],
                        lane_skew_ui[2], lane_skew_ui[3], lane_skew_ui[4], lane_skew_ui[5],
                        lane_skew_ui[6], lane_skew_ui[7]);
        if (count != 8) begin
          check(0, "case files", {"lane_skew_ui needs eight values: ", value});
          files_ok = 0;
        end
      end else if (key == "mgmt_deadline_frame") count = $sscanf(value, "%d", mgmt_deadline_frame);
      else if (key == "phy_ppm") phy_ppm_given = $sscanf(value, "%f", phy_ppm_setting) == 1;
      else if (key == "sup_ppm") sup_ppm_given = $sscanf(value, "%f", sup_ppm_setting) == 1;
      else if (key == "phy_clock_stops_in_reset") phy_clock_stops = value == "1" || value == "yes";
      else if (key == "mdio_frames") count = $sscanf(value, "%d", mdio_frames_wanted);
      else if (key == "phy_resets") count = $sscanf(value, "%d", phy_resets_wanted);
      else if (key == "host_waits_for_resets") host_waits_for_resets = value != "0" && value != "no";
      else if (key == "reply_wait_us") count = $sscanf(value, "%f", reply_wait_us);
      else if (key == "spi_transfers") count = $sscanf(value, "%d", spi_transfers_wanted);
      else if (key == "start_frame") count = $sscanf(value, "%d", start_frame);
      else if (key == "output_timing_kept") output_timing_kept = value == "1" || value == "yes";
      else if (key == "reset_slot") begin
        if ($sscanf(value, "%d", position) == 1 && position >= 0 && position < 256)
          reset_slot_wanted.push_back(position);
        else begin
          check(0, "case files", {"reset_slot needs a slot of 0 to 255: ", value});
          files_ok = 0;
        end
      end
      else if (key == "tdd_commit") begin
        count = $sscanf(value, "%d %d %d %d %d", schedule[0], schedule[1], schedule[2], schedule[3], schedule[4]);
        if (count != 5 || schedule[1] < 1) begin
          check(0, "case files", {"tdd_commit needs frame, period, on, off and enable: ", value});
          files_ok = 0;
        end else begin
          tdd_frame.push_back(schedule[0]);
          tdd_period.push_back(schedule[1]);
          tdd_on.push_back(schedule[2]);
          tdd_enable.push_back(schedule[4]);
        end
      end else if (key == "capture_first") begin
        count = $sscanf(value, "%d %d", capture_frame, capture_offset);
        if (count != 2 || capture_frame < 0 || capture_offset < 0 || capture_offset > 79) begin
          check(0, "case files", {"capture_first needs a frame and an offset of 0 to 79: ", value});
          files_ok = 0;
        end
      end
      else if (key == "latency_window_ns") begin
        count = $sscanf(value, "%f %f", latency_low, latency_high);
        if (count != 2) begin
          check(0, "case files", {"latency_window_ns needs two values: ", value});
          files_ok = 0;
        end
      end
    end
    $fclose(file);
    if (case_variant < 0) begin
      check(0, "case files", "case.txt names no variant");
      files_ok = 0;
    end
  endtask

  task automatic read_link;
    int    file;
    string line;
    logic [31:0] word;
    file = $fopen({case_dir, "/link.hex"}, "r");
    if (file == 0) begin
      check(0, "case files", {"missing ", case_dir, "/link.hex"});
      files_ok = 0;
      return;
    end
    while ($fgets(line, file) > 0) begin
      line = trimmed(line);
      if (line.len() == 0) continue;
      if ($sscanf(line, "%h", word) != 1) begin
        check(0, "case files", {"bad line in link.hex: ", line});
        files_ok = 0;
        break;
      end
      link_words.push_back(word);
    end
    $fclose(file);
    if (link_words.size() == 0 || link_words.size() % SLOTS_PER_FRAME != 0) begin
      check(0, "case files", $sformatf("link.hex holds %0d slots, not whole frames", link_words.size()));
      files_ok = 0;
    end
  endtask

  // One frame per line, a time in ns and then hex bytes with or without spaces
  task automatic read_frames(input string name, input bit requests);
    int    file;
    string line;
    int    position;
    int    high;
    int    digit;
    int    space;
    real   stamp;
    bit    partial;
    logic [7:0] mask[$];
    file = $fopen({case_dir, "/", name}, "r");
    if (file == 0) begin
      check(0, "case files", {"missing ", case_dir, "/", name});
      files_ok = 0;
      return;
    end
    while ($fgets(line, file) > 0) begin
      line = trimmed(line);
      if (line.len() == 0 || line[0] == "#") continue;
      space = 0;
      while (space < line.len() && line[space] != " ") space++;
      if (space >= line.len() || $sscanf(line.substr(0, space - 1), "%f", stamp) != 1) begin
        check(0, "case files", {"bad line in ", name, ": ", line});
        files_ok = 0;
        break;
      end
      frame_start.push_back(frame_pool.size());
      high = -1;
      partial = 0;
      mask.delete();
      for (position = space; position < line.len(); position++) begin
        if (line[position] == " ") continue;
        // An expected reply may leave a nibble free with x. The mask is kept
        // apart, because Verilator has no unknown bits.
        digit = hex_digit(line[position]);
        if (!requests && (line[position] == "x" || line[position] == "X")) digit = 16;
        if (digit < 0) begin
          check(0, "case files", {"bad hex in ", name, ": ", line});
          files_ok = 0;
          break;
        end
        if (high < 0) high = digit;
        else begin
          frame_pool.push_back({high == 16 ? 4'h0 : 4'(high), digit == 16 ? 4'h0 : 4'(digit)});
          mask.push_back({high == 16 ? 4'hF : 4'h0, digit == 16 ? 4'hF : 4'h0});
          if (high == 16 || digit == 16) partial = 1;
          high = -1;
        end
      end
      if (partial) begin
        free_frame.push_back(frame_start.size() - 1);
        free_start.push_back(free_pool.size());
        foreach (mask[i]) free_pool.push_back(mask[i]);
      end
      frame_length.push_back(frame_pool.size() - frame_start[frame_start.size() - 1]);
      if (requests) begin
        request_time.push_back(T_ORIGIN + link_phase_ns + stamp);
        request_frame.push_back(frame_start.size() - 1);
      end else
        reply_frame.push_back(frame_start.size() - 1);
    end
    $fclose(file);
  endtask

  task automatic read_expect;
    int    file;
    string line;
    int    position;
    int    digit;
    int    digits;
    logic [255:0] value;
    logic [255:0] other;
    byte   flag;
    file = $fopen({case_dir, "/expect.hex"}, "r");
    if (file == 0) begin
      check(0, "case files", {"missing ", case_dir, "/expect.hex"});
      files_ok = 0;
      return;
    end
    while ($fgets(line, file) > 0) begin
      line = trimmed(line);
      if (line.len() == 0) continue;
      flag = line[0];
      value = '0;
      other = '0;
      digits = 0;
      for (position = 1; position < line.len(); position++) begin
        if (line[position] == " ") continue;
        digit = hex_digit(line[position]);
        if (digit < 0) break;
        if (digits < 64) value = {value[251:0], 4'(digit)};
        else             other = {other[251:0], 4'(digit)};
        digits++;
      end
      if (flag != "G") other = value;
      if (!(flag == "E" || flag == "Z" || flag == "X" || flag == "R" || flag == "F" || flag == "G")
          || digits != (flag == "G" ? 128 : 64)) begin
        check(0, "case files", {"bad line in expect.hex: ", line});
        files_ok = 0;
        break;
      end
      expect_flag.push_back(flag);
      expect_value.push_back(value);
      expect_other.push_back(other);
    end
    $fclose(file);
  endtask

  task automatic read_events;
    int    file;
    string line;
    string kind;
    string argument;
    real   stamp;
    int    count;
    int    slot;
    logic [31:0] mask;
    real   ppm;
    int    aim[3];
    file = $fopen({case_dir, "/events.txt"}, "r");
    if (file == 0) begin
      check(0, "case files", {"missing ", case_dir, "/events.txt"});
      files_ok = 0;
      return;
    end
    while ($fgets(line, file) > 0) begin
      line = trimmed(line);
      if (line.len() == 0 || line[0] == "#") continue;
      count = $sscanf(line, "%f %s", stamp, kind);
      slot = 0;
      mask = 0;
      ppm = 0.0;
      argument = "";
      aim[0] = -1;
      aim[1] = 0;
      aim[2] = 0;
      if (count == 2 && kind == "core_reset_at") begin
        if ($sscanf(line, "%f %s %d %d %d", stamp, kind, aim[0], aim[1], aim[2]) != 5 || aim[0] < 0 ||
            aim[1] > aim[2])
          count = 0;
        kind = "reset";
        slot = 1;
      end else if (count == 2 && kind == "link_reset_at_mark") begin
        kind = "reset";
        slot = 0;
        aim[0] = AIM_MARK;
      end else if (count == 2 && kind == "link_error") begin
        if ($sscanf(line, "%f %s %d %h", stamp, kind, slot, mask) != 4) count = 0;
      end else if (count == 2 && kind == "drift") begin
        if ($sscanf(line, "%f %s %f", stamp, kind, ppm) != 3) count = 0;
      end else if (count == 2 && kind == "core_write_after_reset") begin
        if ($sscanf(line, "%f %s %h %h", stamp, kind, slot, mask) != 4) count = 0;
      end else if (count == 2 && kind == "reset") begin
        if ($sscanf(line, "%f %s %s", stamp, kind, argument) != 3) count = 0;
        else if (argument == "link") slot = 0;
        else if (argument == "core") slot = 1;
        else if (argument == "dac") slot = 2;
        else if (argument == "mgmt") slot = 3;
        else if (argument == "rgmii") slot = 4;
        else if (argument == "sup") slot = 5;
        else count = 0;
      end else if (count == 2 && kind != "link_stop" && kind != "link_start" &&
                   kind != "core_ref_stop" && kind != "core_ref_start")
        count = 0;
      if (count == 0) begin
        check(0, "case files", {"bad line in events.txt: ", line});
        files_ok = 0;
        continue;
      end
      event_time.push_back(T_ORIGIN + link_phase_ns + stamp);
      event_kind.push_back(kind);
      event_arg0.push_back(slot);
      event_arg1.push_back(mask);
      event_ppm.push_back(ppm);
      event_aim_frame.push_back(aim[0]);
      event_aim_first.push_back(aim[1]);
      event_aim_last.push_back(aim[2]);
    end
    $fclose(file);
  endtask

  // Clocks from the board
  bit ref_running = 1'b1;
  real phy_ppm;
  real sup_ppm;
  real phy_start;
  real sup_start;

  initial begin : reference_clock
    real edge_time;
    edge_time = T_REF / 2.0;
    forever begin
      #(edge_time - $realtime);
      dac_ref_clk = ref_running ? !dac_ref_clk : 1'b0;
      edge_time = edge_time + T_REF / 2.0;
    end
  end

  initial begin : supervision_clock
    real edge_time;
    real half;
    #0.001;
    half = 20.0 * (1.0 - sup_ppm * 1.0e-6);
    edge_time = sup_start;
    forever begin
      #(edge_time - $realtime);
      sup_clk = !sup_clk;
      edge_time = edge_time + half;
    end
  end

  initial begin : phy_clock
    real edge_time;
    real half;
    #0.001;
    half = 4.0 * (1.0 - phy_ppm * 1.0e-6);
    edge_time = phy_start;
    forever begin
      #(edge_time - $realtime);
      if (phy_clock_stops && phy_reset_n !== 1'b1) rgmii_rxc = 1'b0;
      else rgmii_rxc = !rgmii_rxc;
      edge_time = edge_time + half;
    end
  end

  // Link timebase: bit n (n = 0 is the first bit of frame 0) starts at
  // segment_time + (n - segment_bit) * segment_period at the pins
  longint segment_bit = 0;
  real    segment_time = T_ORIGIN;
  real    segment_period = T_BIT;
  bit     link_running = 1'b1;
  longint link_first_bit;
  longint link_last_bit;
  int     error_slot[$];
  logic [31:0] error_mask[$];

  function automatic real bit_time(input longint n);
    return segment_time + real'(n - segment_bit) * segment_period;
  endfunction

  function automatic longint bit_at(input real when);
    return segment_bit + longint'($ceil((when - segment_time) / segment_period));
  endfunction

  task automatic set_drift(input real ppm);
    longint n;
    n = bit_at($realtime);
    segment_time = bit_time(n);
    segment_bit = n;
    segment_period = T_BIT / (1.0 + ppm * 1.0e-6);
  endtask

  function automatic logic [31:0] slot_word(input longint slot);
    logic [31:0] word;
    int index;
    if (slot < 0 || slot >= link_words.size()) return 32'h0;
    index = slot;
    word = link_words[index];
    for (int i = 0; i < error_slot.size(); i++)
      if (error_slot[i] == slot) word = word ^ error_mask[i];
    return word;
  endfunction

  // Lane l carries word bits 4l+3 down to 4l, the most significant first
  for (genvar lane = 0; lane < 8; lane++) begin : lanes
    initial begin : drive
      longint n;
      real    when;
      logic [31:0] word;
      wait (link_first_bit != 0 || link_last_bit != 0);
      n = link_first_bit;
      while (n <= link_last_bit) begin
        when = bit_time(n) + lane_skew_ui[lane] * T_BIT;
        if (when > $realtime) #(when - $realtime);
        if (!link_running) link_data_p[lane] = 1'b0;
        else begin
          word = slot_word(n < 0 ? -1 : n / BITS_PER_SLOT);
          link_data_p[lane] = word[4 * lane + 3 - int'(n % BITS_PER_SLOT)];
        end
        n++;
      end
      link_data_p[lane] = 1'b0;
    end
  end

  // Forwarded clock, edges in the middle of the unskewed bits
  real frame_boundary[$];

  initial begin : link_clock
    longint n;
    real    when;
    wait (link_first_bit != 0 || link_last_bit != 0);
    n = link_first_bit;
    while (n <= link_last_bit) begin
      when = bit_time(n);
      if (when > $realtime) #(when - $realtime);
      if (n >= 0 && n % (SLOTS_PER_FRAME * BITS_PER_SLOT) == 0)
        frame_boundary.push_back(link_running ? $realtime : -1.0);
      #(T_BIT / 2.0);
      link_clk_p = link_running ? !link_clk_p : 1'b0;
      n++;
    end
    link_clk_p = 1'b0;
  end

  // DAC receiver: each rise of the frame-clock lane starts a sample of 16 bits
  real          dac_time[$];
  logic [255:0] dac_value[$];
  bit           dac_unknown[$];
  real          framing_error_time[$];
  real          disturbance_time[$];
  int           framing_checked = 0;

  initial begin : dac_receiver
    real          start;
    logic [255:0] value;
    logic [15:0]  lane_word[16];
    logic [15:0]  frame_word;
    bit           unknown;
    forever begin
      @(posedge dac_fclk_p);
      start = $realtime;
      unknown = 0;
      for (int k = 0; k < 16; k++) begin
        #(start + (k + 0.5) * T_BIT - $realtime);
        for (int l = 0; l < 16; l++) lane_word[l][15 - k] = dac_data_p[l];
        frame_word[15 - k] = dac_fclk_p;
        if ($isunknown(dac_data_p) || $isunknown(dac_fclk_p)) unknown = 1;
      end
      for (int a = 0; a < 8; a++)
        value[255 - 32 * a -: 32] = {lane_word[2 * a], lane_word[2 * a + 1]};
      if (start >= unknown_from) begin
        framing_checked++;
        if (frame_word !== 16'hFF00) framing_error_time.push_back(start);
      end
      dac_time.push_back(start);
      dac_value.push_back(value);
      dac_unknown.push_back(unknown);
    end
  end

  // Four-state check of the control outputs after reset. Each group of pins
  // is checked from the end of its own domain's power-on reset: the pins on
  // sup_clk from the rise of phy_reset_n, the RGMII transmit pins from the
  // fall of mgmt_rst and the DAC lanes from their first frame-clock rise.
  // +unknown_from_ns checks every pin from one time instead.
  int   unknown_seen = 0;
  bit   unknown_from_given = 0;
  real  sup_known_from = -1.0;
  real  mgmt_known_from = -1.0;
  real  dac_known_from = -1.0;
  logic [8:0]  sup_outputs;
  logic [5:0]  mgmt_outputs;
  logic [16:0] dac_outputs;

  assign sup_outputs = {dac_tx_enable, dac_reset_n, spi_sclk, spi_mosi, dac_spi_cs_n, clk_spi_cs_n,
                        phy_mdc, phy_reset_n, phy_mdio};
  assign mgmt_outputs = {rgmii_txc, rgmii_tx_ctl, rgmii_txd};
  assign dac_outputs = {dac_data_p, dac_fclk_p};

  always @(posedge phy_reset_n) if (phy_reset_n === 1'b1 && sup_known_from < 0.0) sup_known_from = $realtime;
  always @(posedge dac_fclk_p) if (dac_fclk_p === 1'b1 && dac_known_from < 0.0) dac_known_from = $realtime;
`ifdef GATE
  initial mgmt_known_from = 13000.0;
`else
  always @(negedge dut.shell.mgmt_rst)
    if (dut.shell.mgmt_rst === 1'b0 && mgmt_known_from < 0.0 && $realtime > 1000.0) mgmt_known_from = $realtime;
`endif

  function automatic bit outputs_unknown;
    if (unknown_from_given)
      return $realtime >= unknown_from && $isunknown({sup_outputs, mgmt_outputs, dac_outputs});
    return (sup_known_from >= 0.0 && $isunknown(sup_outputs)) ||
           (mgmt_known_from >= 0.0 && $isunknown(mgmt_outputs)) ||
           (dac_known_from >= 0.0 && $isunknown(dac_outputs));
  endfunction

  task automatic note_unknown;
    if (unknown_seen < 5)
      note_failure($sformatf("unknown output, supervision %b, RGMII %b, DAC %b", sup_outputs, mgmt_outputs,
                             dac_outputs));
    unknown_seen++;
  endtask

  always @(sup_outputs or mgmt_outputs or dac_outputs) if (outputs_unknown()) note_unknown();

  initial begin : unknown_sampler
    #0.001;
    forever begin
      if (outputs_unknown()) note_unknown();
      #100;
    end
  end

  // Ethernet helpers
  logic [7:0] unit_mac[6] = '{8'h02, 8'h4B, 8'h44, 8'h42, 8'h46, 8'h01};
  logic [7:0] unit_ip[4] = '{8'd192, 8'd168, 8'd10, 8'd2};
  logic [7:0] host_mac[6] = '{8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h10};
  logic [7:0] host_ip[4] = '{8'd192, 8'd168, 8'd10, 8'd1};
  logic [15:0] host_port = 16'd41000;
  logic [15:0] own_port = 16'd41001;
  logic [7:0] built[$];

  function automatic logic [31:0] ethernet_crc(input int start, input int length);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    for (int i = start; i < start + length; i++) begin
      crc = crc ^ {24'h0, frame_pool[i]};
      for (int b = 0; b < 8; b++)
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    end
    return ~crc;
  endfunction

  // Appends the frame in built[] with preamble and FCS to the pool
  function automatic int pool_built;
    int start;
    int body;
    logic [31:0] crc;
    start = frame_pool.size();
    for (int i = 0; i < 7; i++) frame_pool.push_back(8'h55);
    frame_pool.push_back(8'hD5);
    body = frame_pool.size();
    for (int i = 0; i < built.size(); i++) frame_pool.push_back(built[i]);
    while (frame_pool.size() - body < 60) frame_pool.push_back(8'h00);
    crc = ethernet_crc(body, frame_pool.size() - body);
    for (int i = 0; i < 4; i++) frame_pool.push_back(crc[8 * i +: 8]);
    frame_start.push_back(start);
    frame_length.push_back(frame_pool.size() - start);
    return frame_start.size() - 1;
  endfunction

  function automatic int register_request(input logic [7:0] op, input logic [7:0] sequence_number,
                                          input logic [19:0] address, input int count,
                                          input logic [31:0] data, input int padding = 0);
    int udp_length;
    logic [31:0] sum;
    logic [15:0] checksum;
    built.delete();
    for (int i = 0; i < 6; i++) built.push_back(unit_mac[i]);
    for (int i = 0; i < 6; i++) built.push_back(host_mac[i]);
    built.push_back(8'h08);
    built.push_back(8'h00);
    udp_length = 8 + 8 + ((op == 8'd2) ? 4 * count : 0);
    built.push_back(8'h45);
    built.push_back(8'h00);
    built.push_back(8'((20 + udp_length) >> 8));
    built.push_back(8'(20 + udp_length));
    built.push_back(8'h00);
    built.push_back(sequence_number);
    built.push_back(8'h40);
    built.push_back(8'h00);
    built.push_back(8'd64);
    built.push_back(8'd17);
    built.push_back(8'h00);
    built.push_back(8'h00);
    for (int i = 0; i < 4; i++) built.push_back(host_ip[i]);
    for (int i = 0; i < 4; i++) built.push_back(unit_ip[i]);
    sum = 0;
    for (int i = 0; i < 10; i++) sum = sum + {16'h0, built[14 + 2 * i], built[15 + 2 * i]};
    sum = {16'h0, sum[15:0]} + {16'h0, sum[31:16]};
    sum = {16'h0, sum[15:0]} + {16'h0, sum[31:16]};
    checksum = ~sum[15:0];
    built[24] = checksum[15:8];
    built[25] = checksum[7:0];
    built.push_back(own_port[15:8]);
    built.push_back(own_port[7:0]);
    built.push_back(8'h13);
    built.push_back(8'h8D);
    built.push_back(8'(udp_length >> 8));
    built.push_back(8'(udp_length));
    built.push_back(8'h00);
    built.push_back(8'h00);
    built.push_back(op);
    built.push_back(sequence_number);
    built.push_back(8'(count >> 8));
    built.push_back(8'(count));
    built.push_back(8'h00);
    built.push_back({4'h0, address[19:16]});
    built.push_back(address[15:8]);
    built.push_back(address[7:0]);
    if (op == 8'd2)
      for (int i = 0; i < 4; i++) built.push_back(data[31 - 8 * i -: 8]);
    for (int i = 0; i < padding; i++) built.push_back(8'h00);
    return pool_built();
  endfunction

  function automatic int arp_reply;
    built.delete();
    for (int i = 0; i < 6; i++) built.push_back(unit_mac[i]);
    for (int i = 0; i < 6; i++) built.push_back(host_mac[i]);
    built.push_back(8'h08);
    built.push_back(8'h06);
    built.push_back(8'h00);
    built.push_back(8'h01);
    built.push_back(8'h08);
    built.push_back(8'h00);
    built.push_back(8'h06);
    built.push_back(8'h04);
    built.push_back(8'h00);
    built.push_back(8'h02);
    for (int i = 0; i < 6; i++) built.push_back(host_mac[i]);
    for (int i = 0; i < 4; i++) built.push_back(host_ip[i]);
    for (int i = 0; i < 6; i++) built.push_back(unit_mac[i]);
    for (int i = 0; i < 4; i++) built.push_back(unit_ip[i]);
    return pool_built();
  endfunction

  function automatic logic [7:0] pool_byte(input int frame, input int offset);
    if (offset >= frame_length[frame]) return 8'h00;
    return frame_pool[frame_start[frame] + offset];
  endfunction

  // Offsets below count the preamble and SFD
  function automatic bit fcs_good(input int frame);
    logic [31:0] crc;
    int length;
    length = frame_length[frame];
    if (length < 8 + 64) return 0;
    crc = ethernet_crc(frame_start[frame] + 8, length - 12);
    return crc == {pool_byte(frame, length - 1), pool_byte(frame, length - 2),
                   pool_byte(frame, length - 3), pool_byte(frame, length - 4)};
  endfunction

  function automatic bit is_arp_request_from_unit(input int frame);
    return pool_byte(frame, 20) == 8'h08 && pool_byte(frame, 21) == 8'h06 &&
           pool_byte(frame, 28) == 8'h00 && pool_byte(frame, 29) == 8'h01;
  endfunction

  function automatic bit wants_reply(input int frame);
    bit to_unit;
    if (!fcs_good(frame)) return 0;
    to_unit = 1;
    for (int i = 0; i < 6; i++)
      if (pool_byte(frame, 8 + i) != unit_mac[i] && pool_byte(frame, 8 + i) != 8'hFF) to_unit = 0;
    if (!to_unit) return 0;
    if (pool_byte(frame, 20) == 8'h08 && pool_byte(frame, 21) == 8'h06) begin
      for (int i = 0; i < 4; i++)
        if (pool_byte(frame, 46 + i) != unit_ip[i]) return 0;
      return pool_byte(frame, 29) == 8'h01;
    end
    if (pool_byte(frame, 20) != 8'h08 || pool_byte(frame, 21) != 8'h00) return 0;
    for (int i = 0; i < 4; i++)
      if (pool_byte(frame, 38 + i) != unit_ip[i]) return 0;
    return pool_byte(frame, 31) == 8'd17 && pool_byte(frame, 44) == 8'h13 &&
           pool_byte(frame, 45) == 8'h8D;
  endfunction

  // RGMII receive side of the unit
  real frame_end_time = 0.0;
  real frame_begin_time = 0.0;

  // The case host and the reset server share the line, one frame at a time
  bit line_busy = 0;

  task automatic send_frame(input int frame);
    logic [7:0] data;
    while (line_busy) @(negedge rgmii_rxc);
    line_busy = 1;
    for (int i = 0; i < frame_length[frame]; i++) begin
      data = frame_pool[frame_start[frame] + i];
      @(negedge rgmii_rxc);
      #(1.0);
      if (i == 0) frame_begin_time = $realtime;
      rgmii_rxd = data[3:0];
      rgmii_rx_ctl = 1'b1;
      @(posedge rgmii_rxc);
      #(1.0);
      rgmii_rxd = data[7:4];
    end
    @(negedge rgmii_rxc);
    #(1.0);
    rgmii_rx_ctl = 1'b0;
    rgmii_rxd = 4'h0;
    frame_end_time = $realtime;
    repeat (12) @(negedge rgmii_rxc);
    line_busy = 0;
  endtask

  // RGMII transmit side, sampled 1 ns after each clock edge
  int captured[$];
  int own_captured[$];
  int capture_errors = 0;
  int frames_cut = 0;
  real mgmt_reset_sent = -1.0e9;
  bit own_waiting = 0;

  // Replies to the testbench's own requests go to its own UDP port
  function automatic bit for_own_port(input int frame);
    if (is_arp_request_from_unit(frame)) return own_waiting;
    return pool_byte(frame, 20) == 8'h08 && pool_byte(frame, 21) == 8'h00 && pool_byte(frame, 31) == 8'd17 &&
           {pool_byte(frame, 44), pool_byte(frame, 45)} == own_port;
  endfunction

  initial begin : capture
    logic [3:0] low;
    logic [7:0] bytes[$];
    forever begin
      @(posedge rgmii_txc);
      #(1.0);
      low = rgmii_txd;
      if (rgmii_tx_ctl === 1'b1) begin
        @(negedge rgmii_txc);
        #(1.0);
        if (rgmii_tx_ctl !== 1'b1) capture_errors++;
        bytes.push_back({rgmii_txd, low});
      end else if (bytes.size() > 0) begin
        frame_start.push_back(frame_pool.size());
        for (int i = 0; i < bytes.size(); i++) frame_pool.push_back(bytes[i]);
        frame_length.push_back(bytes.size());
        if (bytes.size() < 72 && $realtime - mgmt_reset_sent < 5000.0) frames_cut++;
        else if (for_own_port(frame_start.size() - 1)) own_captured.push_back(frame_start.size() - 1);
        else captured.push_back(frame_start.size() - 1);
        bytes.delete();
      end
    end
  end

  // Management host
  bit   awaiting = 0;
  int   replies_seen = 0;
  int   reply_mismatches = 0;
  int   replies_missing = 0;
  int   replies_extra = 0;
  real  last_reply_time = 0.0;
  int   probe_failures = 0;
  int   probes_sent = 0;
  int   resets_done = 0;
  logic [7:0] probe_sequence = 8'h80;

  // Waits for the next unit frame that is not an ARP request, answering those
  task automatic await_reply(input real limit, output int frame);
    int taken;
    frame = -1;
    while (frame < 0 && $realtime < limit) begin
      while (captured.size() == 0 && $realtime < limit) #(8.0);
      if (captured.size() > 0) begin
        taken = captured.pop_front();
        if (is_arp_request_from_unit(taken)) send_frame(arp_reply());
        else frame = taken;
      end
    end
  endtask


  // The testbench's own requests move the unit's IPv4 identification ahead of
  // the case. After the first of them, that field and the two checksums that
  // cover it are checked for validity instead of equality.
  int own_requests = 0;

  function automatic bit ip_header_good(input int frame);
    logic [31:0] sum;
    sum = 0;
    for (int i = 0; i < 10; i++) sum = sum + {16'h0, pool_byte(frame, 22 + 2 * i), pool_byte(frame, 23 + 2 * i)};
    sum = {16'h0, sum[15:0]} + {16'h0, sum[31:16]};
    sum = {16'h0, sum[15:0]} + {16'h0, sum[31:16]};
    return sum[15:0] == 16'hFFFF;
  endfunction

  // A wanted frame with free bits gets its FCS checked for validity, and its
  // free bits are skipped
  function automatic bit same_frame(input int got, input int wanted);
    bit loose;
    int partial;
    int offset;
    logic [7:0] free;
    loose = own_requests > 0 && pool_byte(wanted, 20) == 8'h08 && pool_byte(wanted, 21) == 8'h00;
    partial = -1;
    foreach (free_frame[k]) if (free_frame[k] == wanted) partial = free_start[k];
    if (frame_length[got] != frame_length[wanted]) return 0;
    for (int i = 0; i < frame_length[got]; i++) begin
      offset = i;
      if (loose && (offset == 26 || offset == 27 || offset == 32 || offset == 33 ||
                    offset >= frame_length[got] - 4)) continue;
      if (partial >= 0 && offset >= frame_length[got] - 4) continue;
      free = partial >= 0 ? free_pool[partial + i] : 8'h00;
      if (((frame_pool[frame_start[got] + i] ^ frame_pool[frame_start[wanted] + i]) & ~free) !== 8'h00) return 0;
    end
    return !(loose || partial >= 0) || (fcs_good(got) && (!loose || ip_header_good(got)));
  endfunction

  function automatic string frame_text(input int frame);
    string text;
    text = "";
    for (int i = 0; i < frame_length[frame] && i < 80; i++)
      text = {text, $sformatf("%02x", frame_pool[frame_start[frame] + i])};
    return text;
  endfunction

  // Reply fields after preamble, Ethernet, IPv4 and UDP headers
  function automatic logic [31:0] reply_word(input int frame, input int offset);
    return {pool_byte(frame, 50 + offset), pool_byte(frame, 51 + offset),
            pool_byte(frame, 52 + offset), pool_byte(frame, 53 + offset)};
  endfunction

  // Requests of the testbench itself, answered on its own UDP port
  real last_own_end = 0.0;

  task automatic await_own_reply(input real limit, input logic [7:0] sequence_number, output int frame);
    int taken;
    frame = -1;
    own_waiting = 1;
    while (frame < 0 && $realtime < limit) begin
      taken = -1;
      foreach (own_captured[i])
        if (taken < 0 && (is_arp_request_from_unit(own_captured[i]) ||
                          pool_byte(own_captured[i], 51) == sequence_number)) taken = i;
      if (taken < 0) #(8.0);
      else begin
        frame = own_captured[taken];
        own_captured.delete(taken);
        if (is_arp_request_from_unit(frame)) begin
          send_frame(arp_reply());
          frame = -1;
        end
      end
    end
    own_waiting = 0;
  endtask

  task automatic own_request(input logic [7:0] op, input logic [19:0] address, input logic [31:0] data,
                             input logic [31:0] expected, input logic [31:0] mask, input bit busy_allowed,
                             input bit silence_allowed, output bit answered_ok);
    int request;
    int reply;
    logic [7:0] sequence_number;
    logic [31:0] status;
    string what;
    what = (op == 8'd2) ? "write" : "read";
    probe_sequence++;
    sequence_number = probe_sequence;
    request = register_request(op, sequence_number, address, 1, data);
    own_requests++;
    send_frame(request);
    last_own_end = frame_end_time;
    probes_sent++;
    await_own_reply($realtime + (silence_allowed ? 5000.0 : 50000.0), sequence_number, reply);
    answered_ok = 0;
    if (reply < 0 && silence_allowed) return;
    if (reply < 0) begin
      probe_failures++;
      note_failure($sformatf("no reply to the %s of %05x", what, address));
      return;
    end
    status = reply_word(reply, 8);
    if (pool_byte(reply, 50) != (8'h80 | op)) begin
      probe_failures++;
      note_failure($sformatf("wrong reply to the %s of %05x: %s", what, address, frame_text(reply)));
    end else if (status == 32'h0) begin
      if (op == 8'd1 && (reply_word(reply, 12) & mask) != (expected & mask)) begin
        probe_failures++;
        note_failure($sformatf("read of %05x gave %08x", address, reply_word(reply, 12)));
      end else answered_ok = 1;
    end else if (!(busy_allowed && status == 32'h1)) begin
      probe_failures++;
      note_failure($sformatf("%s of %05x answered status %08x", what, address, status));
    end
  endtask

  task automatic read_probe(input logic [19:0] address, input logic [31:0] expected,
                            input logic [31:0] mask, input bit busy_allowed, input bit silence_allowed,
                            output bit answered_ok);
    own_request(8'd1, address, 32'h0, expected, mask, busy_allowed, silence_allowed, answered_ok);
  endtask

  // Reset edges and core accesses, used to aim the first access after a reset
  real core_reset_rise[$];
  real core_reset_fall[$];
  real mgmt_reset_fall[$];
  real core_access_time[$];
  real core_lock_rise[$];
  real aligned_open_time[$];
  real request_latency = -1.0;
  real core_reset_length = 2590.0;
  int  first_access_checked = 0;
  int  first_access_late = 0;
  bit  write_after_armed = 0;

`ifndef GATE
  always @(posedge dut.core_rst) core_reset_rise.push_back($realtime);
  always @(negedge dut.core_rst) core_reset_fall.push_back($realtime);
  always @(negedge dut.shell.mgmt_rst) mgmt_reset_fall.push_back($realtime);
  always @(posedge dut.core_clk) if (dut.reg_req) core_access_time.push_back($realtime);
  always @(posedge dut.core_clk)
    if (!dut.core_rst && dut.out_aligned && dut.out_gate_open && core_reset_fall.size() > 0 &&
        (aligned_open_time.size() == 0 || aligned_open_time[aligned_open_time.size() - 1] <
                                          core_reset_fall[core_reset_fall.size() - 1]))
      aligned_open_time.push_back($realtime);
`endif

  function automatic real first_after(input real from, input int which);
    real found;
    found = -1.0;
    if (which == 0) begin
      foreach (core_access_time[i]) if (found < 0.0 && core_access_time[i] >= from) found = core_access_time[i];
    end else if (which == 1) begin
      foreach (core_reset_rise[i]) if (found < 0.0 && core_reset_rise[i] >= from) found = core_reset_rise[i];
    end else if (which == 2) begin
      foreach (core_reset_fall[i]) if (found < 0.0 && core_reset_fall[i] >= from) found = core_reset_fall[i];
    end else if (which == 3) begin
      foreach (mgmt_reset_fall[i]) if (found < 0.0 && mgmt_reset_fall[i] >= from) found = mgmt_reset_fall[i];
    end else
      foreach (aligned_open_time[i]) if (found < 0.0 && aligned_open_time[i] >= from) found = aligned_open_time[i];
    return found;
  endfunction

  function automatic logic [31:0] core_build;
    return {8'h0, 8'(taps_of()), 8'(beams_of()), (VARIANT == 0) ? 8'h41 : 8'h42};
  endfunction

  // Time from the end of a request frame to the core cycle that takes it
  task automatic measure_request_latency;
    bit  ok;
    real access;
`ifndef GATE
    read_probe(20'h01001, core_build(), 32'h00FFFFFF, 1, 0, ok);
    access = first_after(last_own_end, 0);
    if (ok && access > 0.0) request_latency = access - last_own_end;
    $display("info core request latency %0.1f ns", request_latency);
`endif
  endtask

  // Reset domains as the events name them. The RGMII receive domain is only
  // reset with the management domain, so its event is a management reset with
  // a request frame across it. The supervision domain is reset at power-on only.
  localparam int DOMAIN_LINK = 0;
  localparam int DOMAIN_CORE = 1;
  localparam int DOMAIN_DAC = 2;
  localparam int DOMAIN_MGMT = 3;
  localparam int DOMAIN_RGMII = 4;
  localparam int DOMAIN_SUP = 5;

  // Edge lists
  localparam int LINK_RESET_STARTS = 0;
  localparam int LINK_RESET_ENDS = 1;
  localparam int RECEIVE_RESET_ENDS = 2;
  localparam int DAC_RESET_FALLS = 3;
  localparam int DAC_RESET_RISES = 4;
  localparam int ENABLE_RISES = 5;
  localparam int LOCK_RISES = 6;

  function automatic int control_bit(input int domain);
    return domain == DOMAIN_RGMII ? DOMAIN_MGMT : domain;
  endfunction

  // Reset edges of the other domains
  real link_reset_start[$];
  real link_reset_end[$];
  real receive_reset_end[$];
  real dac_pin_reset_fall[$];
  real dac_pin_reset_rise[$];
  bit  enable_at_dac_reset[$];
  real enable_fall[$];

`ifndef GATE
  always @(posedge dut.shell.link_rst_request) link_reset_start.push_back($realtime);
  always @(negedge dut.shell.link_rx_rst) if ($realtime > 1000.0) link_reset_end.push_back($realtime);
  always @(negedge dut.shell.mgmt.fabric.rx_fifo.rx_rst)
    if ($realtime > 1000.0) receive_reset_end.push_back($realtime);
`endif
  always @(negedge dac_reset_n)
    if ($realtime > 1000.0) begin
      dac_pin_reset_fall.push_back($realtime);
      enable_at_dac_reset.push_back(dac_tx_enable === 1'b1);
    end
  always @(posedge dac_reset_n) if ($realtime > 1000.0) dac_pin_reset_rise.push_back($realtime);
  always @(negedge dac_tx_enable) enable_fall.push_back($realtime);

  // The first request after the receive side leaves reset, its first nibble
  // on the first rgmii_rxc edge after the release
  task automatic request_after_receive_reset(input real from, input string cause);
    real fall;
    real limit;
    bit  ok;
`ifdef GATE
    first_access_checked++;
    first_access_late++;
    note_failure("a request after the receive reset needs the internal reset signal");
`else
    limit = $realtime + 20000.0;
    fall = first_in(from, RECEIVE_RESET_ENDS);
    while (fall < 0.0 && $realtime < limit) begin
      #(1.0);
      fall = first_in(from, RECEIVE_RESET_ENDS);
    end
    read_probe(20'h00000, SHELL_ID, 32'hFFFFFFFF, 0, 0, ok);
    first_access_checked++;
    if (!ok || fall < 0.0 || frame_begin_time - fall > 8.0 + 2.0) first_access_late++;
    $display("info %s: receive reset ended at %0.1f ns, first request began %0.1f ns later and was %s",
             cause, fall, frame_begin_time - fall, ok ? "answered" : "lost");
`endif
  endtask

  // A soft reset is a write to CONTROL, then reads back to back until the
  // core answers again. The first core read is timed to reach the core in
  // the cycle after core_rst falls, from the measured request latency and
  // reset length. After a management reset the first request goes out as the
  // receive side leaves reset.
  int resets_sent = 0;
  int cut_frames = 0;
  int cut_frames_answered = 0;

  task automatic soft_reset(input int domain, input int aim_frame, input int aim_first, input int aim_last);
    int request;
    int reply;
    int long_request;
    bit ok;
    bit core_ok;
    bit management;
    real limit;
    real start;
    real rise;
    real fall;
    real access;
    logic [7:0] sequence_number;
    logic [7:0] long_sequence;
    rise = -1.0;
    management = domain == DOMAIN_MGMT || domain == DOMAIN_RGMII;

    // The frame sent across the reset is first shown to be answered on its own
    if (domain == DOMAIN_RGMII) begin
      probe_sequence++;
      own_requests++;
      send_frame(register_request(8'd1, probe_sequence, 20'h00000, 1, 32'h0, 1400));
      await_own_reply($realtime + 50000.0, probe_sequence, reply);
      if (reply < 0 || reply_word(reply, 8) != 32'h0 || reply_word(reply, 12) != SHELL_ID) begin
        probe_failures++;
        note_failure("the long ID read was not answered before the reset");
      end
    end

    probe_sequence++;
    sequence_number = probe_sequence;
    request = register_request(8'd2, sequence_number, 20'h00002, 1, 32'h100 | (32'h1 << control_bit(domain)));
    own_requests++;
    if (aim_frame >= 0) aim_core_reset(aim_frame, aim_first, aim_last);
    if (aim_frame == AIM_MARK) aim_link_reset();
    start = $realtime;
    disturbance_time.push_back(start);
    send_frame(request);
    if (management) mgmt_reset_sent = $realtime;
    resets_sent++;

    // A 1400-byte frame right behind the write spans the whole reset and
    // must get no reply, although its tail arrives after the reset ends
    if (domain == DOMAIN_RGMII) begin
      probe_sequence++;
      long_sequence = probe_sequence;
      long_request = register_request(8'd1, long_sequence, 20'h00000, 1, 32'h0, 1400);
      send_frame(long_request);
      cut_frames++;
    end

    await_own_reply($realtime + 20000.0, sequence_number, reply);
    if (reply < 0 && !management) begin
      probe_failures++;
      note_failure($sformatf("no reply to the reset write of domain %0d", domain));
    end

`ifndef GATE
    if (domain == DOMAIN_CORE && request_latency > 0.0) begin
      rise = first_after(start, 1);
      // A one-word request is 72 bytes on the wire, preamble and FCS included
      if (rise > 0.0 && !write_after_armed) begin
        start = rise + core_reset_length + 2.0 * 11.1 - request_latency - 8.0 * 72;
        if (start > $realtime) #(start - $realtime);
        read_probe(20'h01001, core_build(), 32'h00FFFFFF, 1, 0, ok);
      end
    end
`endif
    if (domain == DOMAIN_MGMT) request_after_receive_reset(start, "management reset");
    if (domain == DOMAIN_RGMII) begin
      await_own_reply($realtime + 5000.0, long_sequence, reply);
      if (reply >= 0) begin
        cut_frames_answered++;
        note_failure("the frame across the management reset was answered");
      end
    end

    limit = $realtime + 8000.0;
    core_ok = 0;
    while ($realtime < limit || !core_ok) begin
      read_probe(20'h00000, SHELL_ID, 32'hFFFFFFFF, 0, management && $realtime < limit, ok);
      read_probe(20'h01001, core_build(), 32'h00FFFFFF, domain == DOMAIN_CORE || management,
                 management && $realtime < limit, core_ok);
      if ($realtime > limit + 20000.0) begin
        probe_failures++;
        note_failure("core registers still busy 20 us after the reset");
        break;
      end
    end

`ifndef GATE
    if (domain == DOMAIN_CORE && rise > 0.0) begin
      fall = first_after(rise, 2);
      access = first_after(fall, 0);
      if (fall > 0.0) core_reset_length = fall - rise;
      if (!write_after_armed) begin
        first_access_checked++;
        if (fall < 0.0 || access < 0.0 || access - fall > 4.0 * 11.2) first_access_late++;
        $display("info core reset %0.1f ns long, first core access %0.1f ns after it ends",
                 fall - rise, access - fall);
      end
    end
`endif
    resets_done++;
  endtask

  // Power-on: the first request as the receive side leaves its power-on
  // reset, then core reads that may answer busy until core_rst falls
  task automatic powerup_access;
    bit  core_ok;
    real limit;
    request_after_receive_reset(1000.0, "power-on");
    limit = $realtime + 20000.0;
    core_ok = 0;
    while (!core_ok && $realtime < limit)
      read_probe(20'h01001, core_build(), 32'h00FFFFFF, 1, 0, core_ok);
    if (!core_ok) begin
      probe_failures++;
      note_failure("core registers still busy 20 us after the first request at power-on");
    end
  endtask

  // Release of core_rst after the reference returns, predicted from the
  // clocks the testbench drives: the PLL model locks on the 17th reference
  // rise, the supervisor takes two edges of sup_clk to synchronize the lock
  // and 16 more to settle and one to register, and the core synchronizer
  // takes three core cycles.
  real sup_half = 20.0;

  function automatic real release_after_reference(input real reference_start);
    real first_rise;
    real locked;
    real sup_edge;
    first_rise = $ceil(reference_start / (T_REF / 2.0) + 1.0e-6) * (T_REF / 2.0);
    locked = first_rise + 16.0 * T_REF;
    sup_edge = sup_start + 2.0 * sup_half * $ceil((locked - sup_start) / (2.0 * sup_half) + 1.0e-6);
    return sup_edge + 18.0 * 2.0 * sup_half + 3.0 * 1000.0 / 90.0;
  endfunction

  // A register write aimed at the first core cycle after core_rst falls, after
  // a reference loss when the reference is stopped at the event, otherwise
  // after the core reset that is under way or comes next
  int writes_after_reset = 0;
  int writes_after_late = 0;

  task automatic write_after_reset(input logic [19:0] address, input logic [31:0] data);
    real reference_start;
    real predicted;
    real from;
    real start;
    real fall;
    real access;
    real limit;
    bit  ok;
    string cause;
    writes_after_reset++;
`ifdef GATE
    writes_after_late++;
    note_failure("a write after reset needs the internal reset and request signals");
`else
    from = $realtime;
    predicted = -1.0;
    if (!ref_running) begin
      cause = "reference loss";
      limit = $realtime + 1000000.0;
      while (!ref_running && $realtime < limit) #(1.0);
      reference_start = $realtime;
      predicted = release_after_reference(reference_start);
    end else begin
      cause = "core reset";
      limit = $realtime + 20000.0;
      while (first_after(from - 3000.0, 1) < 0.0 && $realtime < limit) #(8.0);
      if (first_after(from - 3000.0, 1) > 0.0) predicted = first_after(from - 3000.0, 1) + core_reset_length;
    end
    start = predicted + 2.0 * 11.1 - request_latency - 8.0 * 72;
    if (predicted < 0.0 || request_latency < 0.0 || start < $realtime) begin
      writes_after_late++;
      note_failure($sformatf("write after %s could not be aimed (release %0.1f ns, latency %0.1f ns)",
                             cause, predicted, request_latency));
      write_after_armed = 0;
      return;
    end
    #(start - $realtime);
    own_request(8'd2, address, data, 32'h0, 32'h0, 0, 0, ok);
    fall = first_after(predicted - 200.0, 2);
    access = first_after(fall, 0);
    if (!ok || fall < 0.0 || access < 0.0 || access - fall > 4.0 * 11.2) writes_after_late++;
    $display("info write after %s: core_rst fell %0.1f ns from the prediction, write reached the core %0.1f ns after it, status %s",
             cause, fall - predicted, access - fall, ok ? "OK" : "not OK");
    write_after_armed = 0;
`endif
  endtask

  // A core reset aimed at cycles of the frame timer, counted from slot 0 of a
  // frame. core_rst rises on the sup_clk edge three edges after the one that
  // takes the CONTROL pulse across, so we pick a sup_clk edge inside the
  // wanted cycles and send the write so that its pulse toggles halfway
  // between the edge before the taking edge and that edge. A CONTROL write
  // that resets nothing, sent just before from the same point of the
  // rgmii_rxc grid, gives the delay from the call to the register write.
  // The edge is chosen for a slot of reset_slot that no reset has hit yet
  // where the sup_clk phase allows, as the phase moves from frame to frame.
  int  aimed_resets = 0;
  int  aimed_missed = 0;
  int  aim_frame_now = -1;
  int  aim_first_now;
  int  aim_last_now;
  real aim_edge_now;
  bit  slot_hit[256];
  real control_write_time[$];
  real core_edge_time = 0.0;
  real timer_phase0_time = -1.0;
  logic [15:0] timer_phase0_frame;
  int  timer_phase0_slot;
  int  messages_to_report = 0;

`ifndef GATE
  always @(posedge dut.shell.mgmt_clk)
    if (dut.shell.mgmt.fabric.regs.decoded && dut.shell.mgmt.fabric.regs.access_write &&
        dut.shell.mgmt.fabric.regs.select_control)
      control_write_time.push_back($realtime);

  always @(posedge dut.core_clk) core_edge_time = $realtime;

  always @(negedge dut.core_clk)
    if (!dut.core_rst && dut.core.aligned && dut.core.numbered && dut.core.phase_timer == 2'd0) begin
      timer_phase0_time = core_edge_time;
      timer_phase0_frame = dut.core.frame;
      timer_phase0_slot = int'(dut.core.slot);
    end

  always @(posedge dut.core_rst)
    if (aim_frame_now >= 0) begin : landing
      int cycle;
      cycle = int'($signed(16'(dut.core.frame - 16'(aim_frame_now)))) * 240 + 3 * int'(dut.core.slot) +
              int'(dut.core.phase_timer);
      if (cycle < aim_first_now || cycle > aim_last_now) begin
        aimed_missed++;
        note_failure($sformatf("core reset aimed at cycles %0d to %0d of frame %0d began in cycle %0d",
                               aim_first_now, aim_last_now, aim_frame_now, cycle));
      end else if (cycle / 3 < 256) slot_hit[cycle / 3] = 1;
      $display("info core reset aimed at cycles %0d to %0d of frame %0d began in slot %0d, phase %0d, %0.1f ns from the chosen sup_clk edge",
               aim_first_now, aim_last_now, aim_frame_now, cycle / 3, cycle % 3, $realtime - aim_edge_now);
      aim_frame_now = -1;
      messages_to_report = 3;
    end

  // Where the first frame messages after an aimed reset reach the core, against the start slots
  // of beams with a long filter delay
  always @(posedge dut.core_clk)
    if (messages_to_report > 0 && !dut.core_rst && dut.core.frame_message) begin
      $display("info frame message of frame %0d reached the core in slot %0d, phase %0d", dut.core.frame_message_number,
               dut.core.slot, dut.core.phase_timer);
      messages_to_report--;
    end
`endif

  function automatic real distance(input real a, input real b);
    return a > b ? a - b : b - a;
  endfunction

  function automatic bit slot_wanted(input int slot);
    foreach (reset_slot_wanted[i]) if (reset_slot_wanted[i] == slot) return 1;
    return 0;
  endfunction

  task automatic aim_core_reset(input int frame, input int first, input int last);
    real period;
    real base;
    real sup_edge;
    real offset;
    real pick;
    real call;
    real lead;
    real middle;
    int  cycle;
    int  picked_slot;
    bit  picked_wanted;
    bit  ok;
    aimed_resets++;
`ifdef GATE
    aimed_missed++;
    note_failure("an aimed core reset needs the frame timer and the register decode");
`else
    // Delay from a call on an rgmii_rxc fall to the decode of the CONTROL write
    while (line_busy) @(negedge rgmii_rxc);
    @(negedge rgmii_rxc);
    call = $realtime;
    own_request(8'd2, 20'h00002, 32'h100, 32'h0, 32'h0, 0, 0, ok);
    lead = -1.0;
    foreach (control_write_time[i]) if (lead < 0.0 && control_write_time[i] > call) lead = control_write_time[i] - call;

    // sup_clk rises at sup_start plus whole periods
    period = 40.0 * (1.0 - sup_ppm * 1.0e-6);
    base = timer_phase0_time + (real'($signed(16'(16'(frame) - timer_phase0_frame))) * 240.0 -
                                3.0 * real'(timer_phase0_slot)) * T_SAMPLE / 3.0;
    middle = base + (real'(first + last) / 2.0 + 0.5) * T_SAMPLE / 3.0;
    sup_edge = sup_start + period * $ceil((base + real'(first) * T_SAMPLE / 3.0 - sup_start) / period);
    pick = -1.0;
    picked_slot = 1 << 30;
    picked_wanted = 0;
    while (sup_edge < base + real'(last + 1) * T_SAMPLE / 3.0) begin
      cycle = int'($floor((sup_edge - base) / (T_SAMPLE / 3.0)));
      offset = sup_edge - base - real'(cycle) * T_SAMPLE / 3.0;
      if (offset < 0.1 || offset > T_SAMPLE / 3.0 - 0.1 || cycle < first || cycle > last) begin
        sup_edge = sup_edge + period;
        continue;
      end
      if (slot_wanted(cycle / 3) && !slot_hit[cycle / 3]) begin
        if (!picked_wanted || cycle / 3 < picked_slot) begin
          pick = sup_edge;
          picked_slot = cycle / 3;
          picked_wanted = 1;
        end
      end else if (!picked_wanted && (pick < 0.0 || distance(sup_edge, middle) < distance(pick, middle)))
        pick = sup_edge;
      sup_edge = sup_edge + period;
    end

    call = pick - 3.5 * period - 8.0 - lead;
    if (timer_phase0_time < 0.0 || lead < 0.0 || pick < 0.0 || call - 4.0 < $realtime) begin
      aimed_missed++;
      note_failure($sformatf("core reset for cycles %0d to %0d of frame %0d could not be aimed (edge %0.1f ns, call %0.1f ns, lead %0.1f ns)",
                             first, last, frame, pick, call, lead));
      return;
    end
    #(call - 4.0 - $realtime);
    while (line_busy) @(negedge rgmii_rxc);
    @(negedge rgmii_rxc);
    aim_frame_now = frame;
    aim_first_now = first;
    aim_last_now = last;
    aim_edge_now = pick;
`endif
  endtask

  // A link reset aimed at the deframer's marker. link_divider_rst rises on the same sup_clk edge as
  // core_rst would, so we pick a sup_clk edge inside a link_clk cycle in which the marker is high and
  // send the write as for an aimed core reset. The marker repeats every block, and sup_clk hits that
  // cycle only at some phases, so the edge can lie up to AIM_MARK_SEARCH_NS ahead.
  localparam real AIM_MARK_SEARCH_NS = 60000.0;
  localparam real AIM_MARK_MARGIN_NS = 0.5;
  int  link_aims = 0;
  int  link_aims_missed = 0;
  bit  link_aim_armed = 0;
  real link_aim_edge;
  real link_clk_rise_time = 0.0;
  real mark_rise_time = -1.0;

`ifndef GATE
  always @(posedge dut.shell.link_clk) link_clk_rise_time = $realtime;
  always @(negedge dut.shell.link_clk) if (dut.shell.link_rx.deframer.mark) mark_rise_time = link_clk_rise_time;

  always @(posedge dut.shell.link_divider_rst)
    if (link_aim_armed) begin
      link_aim_armed = 0;
      if (dut.shell.link_rx.deframer.mark !== 1'b1) begin
        link_aims_missed++;
        note_failure($sformatf("link reset aimed at the marker cycle of %0.1f ns stopped the divider with the marker low",
                               link_aim_edge));
      end
      $display("info aimed link reset stopped the divider %0.1f ns after the marker rose, marker %b",
               $realtime - mark_rise_time, dut.shell.link_rx.deframer.mark);
    end
`endif

  task automatic aim_link_reset;
    real period;
    real block;
    real cycle;
    real mark;
    real sup_edge;
    real pick;
    real call;
    real lead;
    bit  ok;
    link_aims++;
`ifdef GATE
    link_aims_missed++;
    note_failure("an aimed link reset needs the deframer's marker");
`else
    while (line_busy) @(negedge rgmii_rxc);
    @(negedge rgmii_rxc);
    call = $realtime;
    own_request(8'd2, 20'h00002, 32'h100, 32'h0, 32'h0, 0, 0, ok);
    lead = -1.0;
    foreach (control_write_time[i]) if (lead < 0.0 && control_write_time[i] > call) lead = control_write_time[i] - call;

    // Marker cycles from the last one seen, sup_clk rises at sup_start plus whole periods
    period = 40.0 * (1.0 - sup_ppm * 1.0e-6);
    cycle = real'(BITS_PER_SLOT) * segment_period;
    block = 40.0 * cycle;
    mark = mark_rise_time + block * $ceil(($realtime + lead + 4.0 * period + 1000.0 - mark_rise_time) / block);
    pick = -1.0;
    while (pick < 0.0 && mark < $realtime + AIM_MARK_SEARCH_NS) begin
      sup_edge = sup_start + period * $ceil((mark + AIM_MARK_MARGIN_NS - sup_start) / period);
      if (sup_edge < mark + cycle - AIM_MARK_MARGIN_NS) pick = sup_edge;
      mark = mark + block;
    end

    call = pick - 3.5 * period - 8.0 - lead;
    if (mark_rise_time < $realtime - 2.0 * block || lead < 0.0 || pick < 0.0 || call - 4.0 < $realtime) begin
      link_aims_missed++;
      note_failure($sformatf("link reset could not be aimed at a marker (last marker %0.1f ns, edge %0.1f ns, lead %0.1f ns)",
                             mark_rise_time, pick, lead));
      return;
    end
    #(call - 4.0 - $realtime);
    while (line_busy) @(negedge rgmii_rxc);
    @(negedge rgmii_rxc);
    link_aim_armed = 1;
    link_aim_edge = pick;
`endif
  endtask

  function automatic int beams_of;
    return VARIANT == 1 ? 4 : 6;
  endfunction

  function automatic int taps_of;
    return VARIANT == 1 ? 21 : 18;
  endfunction

  // Soft resets are served at their own times, on their own port, whatever
  // the case host is waiting for. A reset and a case request due together go
  // out in that order.
  int  reset_queue[$];
  int  reset_queue_aim[$];
  real reset_queue_time[$];
  real reset_due[$];
  int  resets_requested = 0;
  logic [19:0] write_queue_address[$];
  logic [31:0] write_queue_data[$];
  int  writes_requested = 0;

  initial begin : reset_server
    real first_core_event;
    int  served;
    wait (files_ok !== 1'bx && link_last_bit != 0);
    first_core_event = -1.0;
    foreach (event_kind[i])
      if (first_core_event < 0.0 && ((event_kind[i] == "reset" && event_arg0[i] == 1) ||
                                     event_kind[i] == "core_write_after_reset"))
        first_core_event = event_time[i];
    foreach (event_kind[i])
      if (event_kind[i] == "reset" && event_arg0[i] == DOMAIN_SUP) powerup_access();
    if (first_core_event > 0.0) begin
      // Measured well ahead of the first event that aims a request at a reset
      if (first_core_event - 10000.0 > $realtime) #(first_core_event - 10000.0 - $realtime);
      measure_request_latency();
    end
    served = 0;
    forever begin
      wait (resets_requested > served);
      soft_reset(reset_queue[served], event_aim_frame[reset_queue_aim[served]],
                 event_aim_first[reset_queue_aim[served]], event_aim_last[reset_queue_aim[served]]);
      served++;
    end
  end

  initial begin : write_server
    int served;
    served = 0;
    forever begin
      wait (writes_requested > served);
      write_after_reset(write_queue_address[served], write_queue_data[served]);
      served++;
    end
  end

  // CAPTURE_DATA words read back, judged against the pins after the run
  logic [19:0] capture_address[$];
  logic [31:0] capture_word[$];

  function automatic void keep_capture_words(input int frame);
    logic [31:0] address;
    int count;
    address = reply_word(frame, 4);
    count = int'(reply_word(frame, 0) & 32'hFFFF);
    if (pool_byte(frame, 50) != 8'h81 || reply_word(frame, 8) != 32'h0) return;
    if (address < 32'h20000 || address + count > 32'h28000) return;
    for (int k = 0; k < count; k++) begin
      capture_address.push_back(20'(address + k));
      capture_word.push_back(reply_word(frame, 12 + 4 * k));
    end
  endfunction

  initial begin : host
    int  next_request;
    int  reply;
    int  expected_index;
    bit  want;
    real stamp;
    wait (files_ok !== 1'bx && link_last_bit != 0);
    next_request = 0;
    expected_index = 0;
    foreach (event_kind[i])
      if (event_kind[i] == "reset" && event_arg0[i] != DOMAIN_SUP) reset_due.push_back(event_time[i]);
    while (next_request < request_time.size()) begin
      stamp = request_time[next_request];
      if (stamp > $realtime) #(stamp - $realtime);
      // A real host sends nothing while it resets the unit
      while (host_waits_for_resets && resets_done < reset_due.size() && reset_due[resets_done] <= stamp) #(8.0);
      want = wants_reply(request_frame[next_request]);
      send_frame(request_frame[next_request]);
      next_request++;
      awaiting = want;
      await_reply($realtime + (want ? 1000.0 * reply_wait_us : 3000.0), reply);
      awaiting = 0;
      if (reply < 0 && want) begin
        replies_missing++;
        note_failure($sformatf("no reply to request %0d", next_request - 1));
      end else if (reply >= 0) begin
        if (capture_frame >= 0) keep_capture_words(reply);
        if (expected_index >= reply_frame.size()) begin
          replies_extra++;
          note_failure($sformatf("unexpected frame %s", frame_text(reply)));
        end else begin
          if (!same_frame(reply, reply_frame[expected_index])) begin
            reply_mismatches++;
            note_failure($sformatf("reply %0d differs\n    got    %s\n    wanted %s", expected_index,
                                   frame_text(reply), frame_text(reply_frame[expected_index])));
          end
          expected_index++;
          replies_seen++;
          last_reply_time = $realtime;
        end
      end
    end
  end

  // Transmit enable must fall after each reference stop
  real enable_low_after[$];
  real enable_rise[$];

  always @(posedge dac_tx_enable) enable_rise.push_back($realtime);

  initial begin : enable_watch
    real limit;
    forever begin
      @(negedge ref_running);
      limit = $realtime + 10000.0;
      while (dac_tx_enable === 1'b1 && $realtime < limit) #10;
      enable_low_after.push_back(dac_tx_enable === 1'b1 ? -1.0 : $realtime);
    end
  end

  // Event player
  real reference_stop_time[$];
  real reference_start_time[$];
  real link_stop_time[$];
  real link_start_time[$];
  real link_reset_time[$];
  real core_reset_time[$];

  initial begin : events
    string kind;
    wait (link_last_bit != 0);
    for (int i = 0; i < event_time.size(); i++) begin
      if (event_time[i] > $realtime) #(event_time[i] - $realtime);
      // Icarus cannot take a case statement on a queue of strings, so the
      // kinds are compared one by one
      kind = event_kind[i];
      if (kind == "link_stop") begin
        link_running = 0;
        link_stop_time.push_back($realtime);
      end else if (kind == "link_start") begin
        link_running = 1;
        link_start_time.push_back($realtime);
      end else if (kind == "core_ref_stop") begin
        ref_running = 0;
        reference_stop_time.push_back($realtime);
        disturbance_time.push_back($realtime);
      end else if (kind == "core_ref_start") begin
        ref_running = 1;
        reference_start_time.push_back($realtime);
        disturbance_time.push_back($realtime);
      end else if (kind == "drift") set_drift(event_ppm[i]);
      else if (kind == "core_write_after_reset") begin
        write_queue_address.push_back(20'(event_arg0[i]));
        write_queue_data.push_back(event_arg1[i]);
        write_after_armed = 1;
        writes_requested++;
      end else if (kind == "reset" && event_arg0[i] != DOMAIN_SUP) begin
        reset_queue.push_back(event_arg0[i]);
        reset_queue_aim.push_back(i);
        reset_queue_time.push_back($realtime);
        resets_requested++;
        if (event_arg0[i] == 0) link_reset_time.push_back($realtime);
        if (event_arg0[i] == 1) core_reset_time.push_back($realtime);
      end
    end
  end

`ifndef GATE
  // Lock as the shell declares it, used as the relock time after a link restart
  real lock_rise_time[$];

  real link_bad_time[$];

  always @(posedge dut.link_locked) lock_rise_time.push_back($realtime);
  always @(posedge dut.core_clk) if (dut.link_bad) link_bad_time.push_back($realtime);
`endif

  // First time in one of the edge lists at or after a time, or -1. Icarus
  // takes no queue as an argument, so the list is named by a number.
  function automatic real first_in(input real from, input int list);
    real found;
    found = -1.0;
    case (list)
      LINK_RESET_STARTS: foreach (link_reset_start[i])
        if (found < 0.0 && link_reset_start[i] >= from) found = link_reset_start[i];
      LINK_RESET_ENDS: foreach (link_reset_end[i])
        if (found < 0.0 && link_reset_end[i] >= from) found = link_reset_end[i];
      RECEIVE_RESET_ENDS: foreach (receive_reset_end[i])
        if (found < 0.0 && receive_reset_end[i] >= from) found = receive_reset_end[i];
      DAC_RESET_FALLS: foreach (dac_pin_reset_fall[i])
        if (found < 0.0 && dac_pin_reset_fall[i] >= from) found = dac_pin_reset_fall[i];
      DAC_RESET_RISES: foreach (dac_pin_reset_rise[i])
        if (found < 0.0 && dac_pin_reset_rise[i] >= from) found = dac_pin_reset_rise[i];
      ENABLE_RISES: foreach (enable_rise[i])
        if (found < 0.0 && enable_rise[i] >= from) found = enable_rise[i];
`ifndef GATE
      LOCK_RISES: foreach (lock_rise_time[i])
        if (found < 0.0 && lock_rise_time[i] >= from) found = lock_rise_time[i];
`endif
      default: ;
    endcase
    return found;
  endfunction

  // First bad-block flag inside the core after a time, for the failure notes
  function automatic string flagged_after(input real from);
    string text;
    text = "";
`ifndef GATE
    foreach (link_bad_time[i])
      if (text == "" && link_bad_time[i] >= from)
        text = $sformatf(", core saw link_bad %0.1f ns later", link_bad_time[i] - from);
    if (text == "") text = ", core never saw link_bad";
`endif
    return text;
  endfunction

  // First bad-block flag inside the core after a time, or -1
  function automatic real link_bad_after(input real from);
    real found;
    found = -1.0;
`ifndef GATE
    foreach (link_bad_time[i])
      if (found < 0.0 && link_bad_time[i] >= from) found = link_bad_time[i];
`endif
    return found;
  endfunction

  // Beam FIFO level seen from core_clk: committed words not yet taken by the
  // interpolator, the staged word and the words of the read-ahead buffer
  // included. The FIFO's own head is a copy of the newest buffer word and is
  // not counted. The limit holds for an enabled beam with both sides of the
  // FIFO out of reset, because a disabled beam pops nothing and the pointers
  // of a side in reset mean nothing.
  localparam int BEAM_FIFO_LIMIT = 88;
  int fifo_peak[6] = '{0, 0, 0, 0, 0, 0};

`ifndef GATE
  logic [5:0] beam_enabled;
  assign beam_enabled = 6'(dut.core.active_enable);

  for (genvar b = 0; b < (VARIANT == 1 ? 4 : 6); b++) begin : fifo_levels
    always @(posedge dut.core_clk) begin : level
      int words;
      words = int'(10'(dut.shell.link_rx.beam[b].fifo.commit_pointer_at_read -
                       dut.shell.link_rx.beam[b].fifo.read_pointer)) +
              int'(dut.shell.link_rx.beam[b].fifo.staged) +
              int'(7'(dut.core.g_beam[b].u_read_ahead.write_pointer -
                      dut.core.g_beam[b].u_read_ahead.read_pointer)) +
              int'(dut.core.g_beam[b].u_read_ahead.head_valid);
      if (beam_enabled[b] && !dut.core_rst && !dut.shell.link_rst && !dut.shell.link_rx.link_in_reset &&
          words > fifo_peak[b]) begin
        if (words > BEAM_FIFO_LIMIT && fifo_peak[b] <= BEAM_FIFO_LIMIT)
          note_failure($sformatf("beam %0d FIFO holds %0d words", b, words));
        fifo_peak[b] = words;
      end
    end
  end
`endif

  // Analysis after the run
  int  samples_unread = 0;
  int  frame_anchor[$];
  real frame_anchor_time[$];
  real frame_latency[$];
  int  dac_to_expect[$];

  // Antennas, of eight, whose {I, Q} breaks the flag of the expected sample
  function automatic int wrong_antennas(input byte flag, input logic [255:0] expected,
                                        input logic [255:0] other, input logic [255:0] got);
    logic signed [15:0] part;
    int wrong;
    wrong = 0;
    for (int a = 0; a < 8; a++)
      case (flag)
        "E", "F": if (got[255 - 32 * a -: 32] !== expected[255 - 32 * a -: 32]) wrong++;
        "G": if (got[255 - 32 * a -: 32] !== expected[255 - 32 * a -: 32]
                 && got[255 - 32 * a -: 32] !== other[255 - 32 * a -: 32]) wrong++;
        "Z": if (got[255 - 32 * a -: 32] !== 32'h0) wrong++;
        "R": begin
          part = got[255 - 32 * a -: 16];
          if ($isunknown(got[255 - 32 * a -: 32]) || part > FULL_SCALE_QUARTER || part < -FULL_SCALE_QUARTER)
            wrong++;
          else begin
            part = got[239 - 32 * a -: 16];
            if (part > FULL_SCALE_QUARTER || part < -FULL_SCALE_QUARTER) wrong++;
          end
        end
        default: ;
      endcase
    return wrong;
  endfunction

  function automatic bit sample_matches(input byte flag, input logic [255:0] expected,
                                        input logic [255:0] other, input logic [255:0] got);
    return wrong_antennas(flag, expected, other, got) == 0;
  endfunction

  // DAC sample that starts within half a sample of the given time, or -1
  function automatic int dac_near(input real when);
    int low;
    int high;
    int middle;
    low = 0;
    high = dac_time.size() - 1;
    if (high < 0) return -1;
    while (low < high) begin
      middle = (low + high) / 2;
      if (dac_time[middle] < when - T_SAMPLE / 2.0) low = middle + 1;
      else high = middle;
    end
    if (dac_time[low] >= when - T_SAMPLE / 2.0 && dac_time[low] < when + T_SAMPLE / 2.0) return low;
    return -1;
  endfunction

  // Mismatches of frame f if its sample 0 were the DAC sample at anchor
  int informative;

  function automatic int frame_mismatches(input int frame, input int anchor);
    int n;
    int sample;
    informative = 0;
    frame_mismatches = 0;
    for (int m = 0; m < 80; m++) begin
      n = 80 * frame + m;
      if (n >= expect_flag.size() || expect_flag[n] == "X" || expect_flag[n] == "F") continue;
      sample = dac_near(dac_time[anchor] + m * T_SAMPLE);
      if (expect_flag[n] == "E" && expect_value[n] != '0) informative++;
      if (sample < 0) frame_mismatches += (expect_flag[n] == "Z") ? 0 : 8;
      else frame_mismatches += wrong_antennas(expect_flag[n], expect_value[n], expect_other[n], dac_value[sample]);
    end
  endfunction

  // DAC sample of sample m of a frame. A frame whose sample 0 falls where a reset holds the lanes low
  // has no DAC sample at its anchor, so its later samples are found from the computed anchor time.
  function automatic int frame_sample(input int frame, input int m);
    if (frame >= frame_anchor.size()) return -1;
    if (frame_anchor[frame] >= 0) return dac_near(dac_time[frame_anchor[frame]] + m * T_SAMPLE);
    if (frame_anchor_time[frame] < 0.0) return -1;
    return dac_near(frame_anchor_time[frame] + m * T_SAMPLE);
  endfunction

  // Events after which the design restarts its streams
  real restart_time[$];

  // Frame boundary at the link pins, taken from the timebase while the link is stopped
  function automatic real frame_start_time(input int frame);
    if (frame < frame_boundary.size() && frame_boundary[frame] >= 0.0) return frame_boundary[frame];
    return bit_time(longint'(frame) * SLOTS_PER_FRAME * BITS_PER_SLOT);
  endfunction

  // Run segment of a frame: the number of restarts before its output is due
  function automatic int segment_of(input int frame);
    real due;
    int  segment;
    due = frame_start_time(frame) + (latency_low + latency_high) / 2.0;
    segment = 0;
    foreach (restart_time[i]) if (restart_time[i] <= due) segment++;
    return segment;
  endfunction

  // Latency measured on the aligned frames of the segment, else of the nearest
  // segment that has one, else the middle of the window
  function automatic real latency_of_segment(input int frame, input int frames);
    int  segment;
    int  distance;
    int  best_distance;
    real found;
    segment = segment_of(frame);
    found = -1.0;
    best_distance = 1 << 30;
    for (int g = 0; g < frames; g++) begin
      if (frame_latency[g] < 0.0) continue;
      distance = segment_of(g) - segment;
      if (distance < 0) distance = -distance;
      else if (distance > 0) distance = 1000 + distance;
      if (distance < best_distance) begin
        best_distance = distance;
        found = frame_latency[g];
      end
    end
    if (found < 0.0) found = (latency_low + latency_high) / 2.0;
    return found;
  endfunction

  task automatic analyse;
    int    frames_compared;
    int    best;
    int    best_errors;
    int    errors;
    int    candidate;
    int    mismatches;
    int    compared;
    int    n;
    int    sample;
    real   lowest;
    real   highest;
    real   start_time;
    int    latency_count;
    int    outside;
    int    reported_frames;
    real   segment_latency;
    string text;

    foreach (event_kind[i])
      if (event_kind[i] == "link_error" || event_kind[i] == "link_stop" || event_kind[i] == "link_start" ||
          event_kind[i] == "core_ref_stop" || event_kind[i] == "core_ref_start" || event_kind[i] == "reset")
        restart_time.push_back(event_time[i]);

    frames_compared = case_frames - 2;
    if (frames_compared > expect_flag.size() / 80) frames_compared = expect_flag.size() / 80;
    check(expect_flag.size() >= 80 * (case_frames - 2), "expect length",
          $sformatf("%0d samples for %0d compared frames", expect_flag.size(), case_frames - 2));

    // Alignment of every frame by content, searched well beyond the window
    latency_count = 0;
    reported_frames = 0;
    outside = 0;
    lowest = 1.0e9;
    highest = -1.0e9;
    for (int f = 0; f < frames_compared; f++) begin
      best = -1;
      best_errors = 1 << 30;
      start_time = frame_start_time(f);
      for (int k = -20; k < 30; k++) begin
        candidate = dac_near(start_time + latency_low + k * T_SAMPLE);
        if (candidate < 0) continue;
        errors = frame_mismatches(f, candidate);
        if (informative > 0 && errors < best_errors) begin
          best = candidate;
          best_errors = errors;
        end
      end
      if (best >= 0 && best_errors > 0 && reported_frames < 4) begin
        reported_frames++;
        note_failure($sformatf("frame %0d aligns best at %0.1f ns with %0d of 640 antenna samples wrong", f,
                               dac_time[best] - start_time, best_errors));
      end
      frame_anchor.push_back(best);
      frame_anchor_time.push_back(-1.0);
      frame_latency.push_back(-1.0);
      if (best >= 0 && best_errors == 0) begin
        frame_latency[f] = dac_time[best] - start_time;
        latency_count++;
        if (frame_latency[f] < lowest) lowest = frame_latency[f];
        if (frame_latency[f] > highest) highest = frame_latency[f];
        if (frame_latency[f] < latency_low || frame_latency[f] > latency_high) outside++;
      end
    end

    // Frames that did not align exactly are read at the latency of the aligned
    // frames of their own run segment, which a restart may move by one sample
    for (int f = 0; f < frames_compared; f++) begin
      if (frame_latency[f] >= 0.0) continue;
      segment_latency = latency_of_segment(f, frames_compared);
      if (segment_latency > 0.0) begin
        frame_anchor_time[f] = frame_start_time(f) + segment_latency;
        frame_anchor[f] = dac_near(frame_anchor_time[f]);
      end
    end
    text = "no frame could be aligned on its content";
    if (latency_count > 0)
      text = $sformatf("%0d frames measured, %0.1f to %0.1f ns, limits %0.1f to %0.1f ns",
                       latency_count, lowest, highest, latency_low, latency_high);
    check(latency_count > 0 && outside == 0, "latency window", text);
    check(latency_count > 0 && highest - lowest <= T_SAMPLE, "latency equal",
          $sformatf("spread %0.1f ns over %0d frames", highest - lowest, latency_count));

    // Output timing through a drift of the link phase: the frames of a segment leave the pins
    // exactly one frame apart, so no sample is dropped or repeated
    if (output_timing_kept) begin
      int pairs;
      int moved;
      pairs = 0;
      moved = 0;
      for (int f = 1; f < frames_compared; f++)
        if (frame_latency[f] >= 0.0 && frame_latency[f - 1] >= 0.0 && segment_of(f) == segment_of(f - 1)) begin
          pairs++;
          if (dac_time[frame_anchor[f]] - dac_time[frame_anchor[f - 1]] - T_FRAME > 1.0 ||
              dac_time[frame_anchor[f]] - dac_time[frame_anchor[f - 1]] - T_FRAME < -1.0) begin
            moved++;
            note_failure($sformatf("frame %0d leaves the pins %0.1f ns after frame %0d", f,
                                   dac_time[frame_anchor[f]] - dac_time[frame_anchor[f - 1]], f - 1));
          end
        end
      check(pairs > 0 && moved == 0, "output timing", $sformatf("%0d pairs of frames, %0d not one frame apart at the pins, latency %0.1f to %0.1f ns",
                                                                 pairs, moved, lowest, highest));
    end

    // Sample comparison by flag
    for (int i = 0; i < dac_time.size(); i++) dac_to_expect.push_back(-1);
    mismatches = 0;
    compared = 0;
    for (int f = 0; f < frames_compared; f++) begin
      for (int m = 0; m < 80; m++) begin
        n = 80 * f + m;
        if (expect_flag[n] == "X") continue;
        sample = frame_sample(f, m);
        if (sample >= 0) dac_to_expect[sample] = n;
        // An F sample is free here and judged only by the resume and first-sample checks
        if (expect_flag[n] == "F") continue;
        compared++;
        if (sample < 0) samples_unread++;
        if (sample < 0 ? expect_flag[n] != "Z" : !sample_matches(expect_flag[n], expect_value[n], expect_other[n], dac_value[sample])) begin
          mismatches++;
          text = "nothing";
          if (sample >= 0) text = $sformatf("%h", dac_value[sample]);
          if (mismatches <= 10)
            note_failure($sformatf("sample %0d flag %c wanted %h%s got %s", n, expect_flag[n], expect_value[n],
                                   expect_flag[n] == "G" ? $sformatf(" or %h", expect_other[n]) : "", text));
        end
      end
    end
    check(compared > 0 && mismatches == 0, "samples",
          $sformatf("%0d compared, %0d mismatches", compared, mismatches));
  endtask

  // Every CAPTURE_DATA word read must equal the sample of its antenna that left
  // the DAC pins with the signal time the capture gives it, X samples included
  task automatic capture_checks;
    int  antenna;
    int  n;
    int  t;
    int  sample;
    int  differ;
    int  missing;
    logic [31:0] sent;
    logic [19:0] address;
    logic [255:0] row;
    differ = 0;
    missing = 0;
    // Icarus takes no part-select of a queue element, hence the copies
    foreach (capture_address[i]) begin
      address = capture_address[i];
      antenna = int'(address[14:12]);
      n = int'(address[11:0]);
      t = 80 * capture_frame + capture_offset + n;
      sample = frame_sample(t / 80, t % 80);
      if (sample < 0) begin
        missing++;
        if (missing <= 5) note_failure($sformatf("capture sample %0d of antenna %0d has no DAC sample", n, antenna));
        continue;
      end
      row = dac_value[sample];
      sent = row[255 - 32 * antenna -: 32];
      if (sent !== capture_word[i]) begin
        differ++;
        if (differ <= 10)
          note_failure($sformatf("capture sample %0d of antenna %0d (signal time %0d) read %08x, the pins sent %08x",
                                 n, antenna, t, capture_word[i], sent));
      end
    end
    check(capture_address.size() > 0 && differ == 0 && missing == 0, "capture against pins",
          $sformatf("%0d words from frame %0d offset %0d, %0d differ, %0d not at the pins",
                    capture_address.size(), capture_frame, capture_offset, differ, missing));
  endtask

  // Expected sample that leaves the pins at a time, from the latency of its
  // frame's own run segment, or -1
  function automatic int expect_at(input real when);
    real base;
    int  m;
    for (int f = 0; f < case_frames - 2 && f < frame_latency.size(); f++) begin
      base = frame_start_time(f) + latency_of_segment(f, frame_latency.size());
      m = int'($floor((when - base) / T_SAMPLE + 0.5));
      if (m >= 0 && m < 80 && 80 * f + m < expect_flag.size()) return 80 * f + m;
    end
    return -1;
  endfunction

  // Zero on every lane through a window, -1 if the DAC sent too few samples
  function automatic int zeros_through(input real from, input real to);
    int count;
    count = 0;
    for (int i = 0; i < dac_time.size(); i++)
      if (dac_time[i] >= from && dac_time[i] < to) begin
        if (dac_value[i] !== '0) begin
          note_failure($sformatf("sample at %0.1f ns is %h, not muted", dac_time[i], dac_value[i]));
          return 0;
        end
        count++;
      end
    return (count >= int'((to - from) / T_SAMPLE) - 2) ? 1 : -1;
  endfunction

  // Output samples from a time to the start of a run of 30 zero samples
  function automatic real mute_delay(input real from);
    int run;
    run = 0;
    for (int i = 0; i < dac_time.size(); i++) begin
      if (dac_time[i] < from) continue;
      if (dac_value[i] === '0) run++;
      else run = 0;
      if (run == 30) return (dac_time[i - 29] - from) / T_SAMPLE;
    end
    return -1.0;
  endfunction

  // Full output from a time on: matches with nonzero exact samples among them.
  // Where the case leaves the window open (X), a live output on every sample
  // is taken instead, and 2 marks that weaker judgement.
  function automatic int resumed_by(input real from, input real to);
    int good;
    int live;
    int total;
    int n;
    good = 0;
    live = 0;
    total = 0;
    for (int i = 0; i < dac_time.size(); i++) begin
      if (dac_time[i] < from || dac_time[i] >= to) continue;
      total++;
      if (dac_value[i] !== '0 && !$isunknown(dac_value[i])) live++;
      n = dac_to_expect[i];
      if (n < 0) continue;
      if (!sample_matches(expect_flag[n], expect_value[n], expect_other[n], dac_value[i])) return 0;
      if ((expect_flag[n] == "E" || expect_flag[n] == "F") && expect_value[n] != '0) good++;
    end
    if (good > 0) return 1;
    if (total > 0 && live == total) return 2;
    return -1;
  endfunction

  function automatic string quiet_note(input int result);
    string text;
    text = "";
    if (result < 0) text = ", DAC not running";
    return text;
  endfunction

  function automatic string judge_note(input int result);
    string text;
    text = "";
    if (result < 0) text = ", no exact nonzero sample to judge by";
    if (result == 2) text = ", judged by a live output because the case leaves it open";
    return text;
  endfunction

  localparam real LINK_RELOCK_LIMIT = 60000.0;
  // From link_bad in the core to the DAC pins: the registered mute, the gate and the 4 periods of
  // the DAC crossing and serializer, with one period to spare
  localparam int  MUTE_PIN_SAMPLES = 6;
  localparam real DAC_RESTART_LIMIT = 1000.0;
  localparam int  DAC_RING_SAMPLES = 8;

  task automatic recovery_checks;
    real bad_block;
    real relock;
    real end_time;
    real start;
    real fall;
    real rise;
    int  result;
    int  slot;
    int  first;
    int  previous;
    int  n;
    int  wrong;
    int  sent_in_reset;
    real offset;
    real flagged;
    bit  was_enabled;
    string wanted;
    end_time = dac_time.size() > 0 ? dac_time[dac_time.size() - 1] : 0.0;

    // Link errors: mute from the first bit of the bad block, relock after nine good blocks
    for (int i = 0; i < event_kind.size(); i++) begin
      if (event_kind[i] != "link_error") continue;
      slot = event_arg0[i];
      bad_block = bit_time(longint'(slot / 40) * 40 * BITS_PER_SLOT);
      result = zeros_through(bad_block + 30 * T_SAMPLE, bad_block + 40 * T_SAMPLE);
      check(result == 1, "mute", $sformatf("link error in slot %0d, muted after %0.1f samples%s%s", slot,
            mute_delay(bad_block), quiet_note(result), flagged_after(bad_block)));
`ifndef GATE
      // The gate shuts at once, so once the mute has reached the pins nothing leaves, not even a
      // sample computed before the flush
      flagged = link_bad_after(bad_block);
      if (flagged < 0.0) begin
        check(0, "mute hold", $sformatf("link error in slot %0d, core never saw link_bad", slot));
      end else begin
        result = zeros_through(flagged + MUTE_PIN_SAMPLES * T_SAMPLE, bad_block + 40 * T_SAMPLE);
        check(result == 1, "mute hold", $sformatf("link error in slot %0d, zero from %0.1f to 40 samples after the bad block%s",
              slot, (flagged - bad_block) / T_SAMPLE + MUTE_PIN_SAMPLES, quiet_note(result)));
      end
`endif
      relock = bit_time((longint'(slot / 40) + 10) * 40 * BITS_PER_SLOT);
      if (relock + 3.0 * T_FRAME > end_time) begin
        check(0, "resume", $sformatf("link error in slot %0d: run ends before relock plus three frames", slot));
        continue;
      end
      result = resumed_by(relock + 2.0 * T_FRAME, relock + 3.0 * T_FRAME);
      check(result >= 1, "resume", $sformatf("link error in slot %0d, relock at %0.1f ns%s", slot, relock,
            judge_note(result)));
    end

    // Link clock stops: mute from the last clock edge, resume after the shell relocks
    for (int i = 0; i < link_stop_time.size(); i++) begin
      result = zeros_through(link_stop_time[i] + 30 * T_SAMPLE, link_stop_time[i] + 40 * T_SAMPLE);
      check(result == 1, "mute", $sformatf("link clock stopped at %0.1f ns, muted after %0.1f samples%s",
            link_stop_time[i], mute_delay(link_stop_time[i]), quiet_note(result)));
    end
    for (int i = 0; i < link_start_time.size() + link_reset_time.size(); i++) begin
      relock = -1.0;
`ifndef GATE
      foreach (lock_rise_time[j])
        if (relock < 0.0 && lock_rise_time[j] > (i < link_start_time.size() ? link_start_time[i]
                                                  : link_reset_time[i - link_start_time.size()]))
          relock = lock_rise_time[j];
`endif
      if (relock < 0.0 || relock + 3.0 * T_FRAME > end_time) begin
        check(0, "resume", "link restart: no relock seen early enough to judge the resume");
        continue;
      end
      result = resumed_by(relock + 2.0 * T_FRAME, relock + 3.0 * T_FRAME);
      check(result >= 1, "resume", $sformatf("link restart, relock at %0.1f ns%s", relock,
            judge_note(result)));
    end

    // Link resets: mute from the start of the reset, lock within the limit of its end
    for (int i = 0; i < event_kind.size(); i++) begin
      if (event_kind[i] != "reset" || event_arg0[i] != DOMAIN_LINK) continue;
`ifdef GATE
      check(0, "link reset", "needs the internal reset signals");
`else
      start = first_in(event_time[i], LINK_RESET_STARTS);
      fall = first_in(start, LINK_RESET_ENDS);
      relock = first_in(fall, LOCK_RISES);
      result = start < 0.0 ? 0 : zeros_through(start + 30 * T_SAMPLE, start + 40 * T_SAMPLE);
      check(result == 1, "mute", $sformatf("link reset from %0.1f ns, muted after %0.1f samples%s", start,
            mute_delay(start), quiet_note(result)));
      check(start > 0.0 && fall > 0.0 && relock > 0.0 && relock - fall <= LINK_RELOCK_LIMIT, "link relock",
            $sformatf("reset ended at %0.1f ns, lock %0.1f ns later, limit %0.0f ns", fall, relock - fall,
                      LINK_RELOCK_LIMIT));
`endif
    end

    // DAC resets: lanes and transmit enable low through the reset, then whole
    // samples on the old grid, each one the core handed over after the reset
    for (int i = 0; i < event_kind.size(); i++) begin
      if (event_kind[i] != "reset" || event_arg0[i] != DOMAIN_DAC) continue;
      fall = first_in(event_time[i], DAC_RESET_FALLS);
      rise = first_in(fall, DAC_RESET_RISES);
      if (fall < 0.0 || rise < 0.0) begin
        check(0, "DAC reset", $sformatf("dac_reset_n did not pulse after %0.1f ns", event_time[i]));
        continue;
      end
      sent_in_reset = 0;
      first = -1;
      previous = -1;
      foreach (dac_time[k]) begin
        if (dac_time[k] > fall + 2.0 * T_SAMPLE && dac_time[k] < rise) sent_in_reset++;
        if (dac_time[k] < fall) previous = k;
        if (first < 0 && dac_time[k] >= rise) first = k;
      end
      relock = first_in(fall, ENABLE_RISES);
      start = -1.0;
      foreach (enable_fall[k]) if (start < 0.0 && enable_fall[k] >= fall - 1.0) start = enable_fall[k];
      was_enabled = 0;
      foreach (dac_pin_reset_fall[k]) if (dac_pin_reset_fall[k] == fall) was_enabled = enable_at_dac_reset[k];
      check(sent_in_reset == 0 && (!was_enabled || (start >= 0.0 && start - fall < 100.0)) &&
            (relock < 0.0 || relock >= rise), "DAC reset",
            $sformatf("dac_reset_n low from %0.1f to %0.1f ns, %0d samples sent in it, transmit enable %s",
                      fall, rise, sent_in_reset, (relock >= 0.0 && relock < rise) ? "rose in it" : "low in it"));
      if (first < 0 || previous < 0) begin
        check(0, "first sample after reset", "no DAC sample on both sides of the reset");
        continue;
      end
      offset = (dac_time[first] - dac_time[previous]) / T_SAMPLE;
      offset = (offset - $floor(offset + 0.5)) * T_SAMPLE;
      wrong = 0;
      for (int k = first; k < first + DAC_RING_SAMPLES && k < dac_time.size(); k++) begin
        n = expect_at(dac_time[k]);
        if (n < 0 || !(expect_flag[n] == "E" || expect_flag[n] == "F") ||
            !sample_matches("E", expect_value[n], expect_value[n], dac_value[k])) begin
          wrong++;
          wanted = "none";
          if (n >= 0) wanted = $sformatf("%c %h", expect_flag[n], expect_value[n]);
          if (wrong <= 3)
            note_failure($sformatf("sample at %0.1f ns after the DAC reset is %h, wanted %s", dac_time[k],
                                   dac_value[k], wanted));
        end
      end
      check(dac_time[first] - rise <= DAC_RESTART_LIMIT && offset < 0.05 && offset > -0.05 && wrong == 0,
            "first sample after reset",
            $sformatf("lanes back %0.1f ns after dac_reset_n rose, %0.3f ns off the old grid, %0d of the first %0d samples wrong",
                      dac_time[first] - rise, offset, wrong, DAC_RING_SAMPLES));
      check(relock > 0.0 && relock - dac_time[first] <= DAC_RESTART_LIMIT, "transmit enable return",
            $sformatf("enable back %0.1f ns after the first sample", relock - dac_time[first]));
    end

    // Reference loss drops the transmit enable, which returns only once the
    // core reports alignment and an open gate after its reset
    for (int i = 0; i < reference_stop_time.size(); i++) begin
      check(enable_low_after[i] >= 0.0 && enable_low_after[i] - reference_stop_time[i] < 2000.0,
            "transmit enable", $sformatf("reference stopped at %0.1f ns, enable low %0.1f ns later",
            reference_stop_time[i], enable_low_after[i] - reference_stop_time[i]));
`ifndef GATE
      if (i < reference_start_time.size()) begin
        relock = -1.0;
        foreach (enable_rise[j]) if (relock < 0.0 && enable_rise[j] > reference_start_time[i]) relock = enable_rise[j];
        bad_block = first_after(first_after(reference_start_time[i], 2), 4);
        check(relock > 0.0 && bad_block > 0.0 && relock > bad_block, "transmit enable return",
              $sformatf("enable back %0.1f ns after the reference, core aligned with a gate open %0.1f ns after it",
                        relock - reference_start_time[i], bad_block - reference_start_time[i]));
      end
`endif
    end
  endtask

  // Output sample rate at the pins over the whole run, per antenna. Every
  // sample period must hold one sample on every lane, and every expected
  // sample must have been read from the pins.
  task automatic rate_checks;
    int  gaps;
    int  known[8];
    int  first;
    int  count;
    real span;
    real rate;
    real worst;
    bit  known_all;
    logic [255:0] value;
    first = -1;
    foreach (dac_time[i]) if (first < 0 && dac_time[i] >= unknown_from) first = i;
    count = (first < 0) ? 0 : dac_time.size() - first;
    gaps = 0;
    for (int a = 0; a < 8; a++) known[a] = 0;
    for (int i = (first < 0 ? dac_time.size() : first); i < dac_time.size(); i++) begin
      if (i > first) begin
        span = dac_time[i] - dac_time[i - 1];
        if (span < T_SAMPLE - 0.05 || span > T_SAMPLE + 0.05) begin
          gaps++;
          if (gaps <= 5) note_failure($sformatf("%0.3f ns between DAC samples", span));
        end
      end
      value = dac_value[i];
      for (int a = 0; a < 8; a++) if (!$isunknown(value[255 - 32 * a -: 32])) known[a]++;
    end
    span = (count > 1) ? dac_time[dac_time.size() - 1] - dac_time[first] : 0.0;
    worst = 0.0;
    known_all = 1;
    for (int a = 0; a < 8; a++) begin
      rate = (span > 0.0) ? real'(known[a] - 1) / span * 1000.0 : 0.0;
      if (rate - 30.0 > worst || 30.0 - rate > worst) worst = (rate > 30.0) ? rate - 30.0 : 30.0 - rate;
      if (known[a] != count) known_all = 0;
      $display("info antenna %0d: %0d samples in %0.3f us, %0.6f MS/s", a, known[a], span / 1000.0, rate);
    end
    check(count > 1 && gaps == 0 && known_all && worst < 30.0e-6 && samples_unread == 0, "sample rate",
          $sformatf("%0d samples per antenna, %0d irregular periods, rate within %0.2f ppm of 30 MS/s, %0d expected samples not read",
                    count, gaps, worst / 30.0 * 1.0e6, samples_unread));
  endtask

  // Signal time that opens a TDD window, by the schedules that the case commits
  function automatic bit window_opens(input int n);
    int last;
    last = -1;
    foreach (tdd_frame[k]) if (80 * tdd_frame[k] <= n) last = k;
    if (last < 0) return 0;
    if (n == 80 * tdd_frame[last]) return 1;
    if (tdd_enable[last] == 0) return 0;
    return (n - 80 * tdd_frame[last]) % tdd_period[last] == tdd_on[last];
  endfunction

  // No step from zero to above a quarter of full scale when a gate reopens.
  // The first sample of the beams and the opening of a TDD window are steps by
  // design and are only counted.
  task automatic gate_checks;
    int zero_run[8];
    int steps;
    int reopened;
    int windows;
    int mapped;
    int signal_time;
    string text;
    logic signed [15:0] in_phase;
    logic signed [15:0] quadrature;
    logic [255:0] value;
    steps = 0;
    reopened = 0;
    windows = 0;
    for (int a = 0; a < 8; a++) zero_run[a] = 0;
    mapped = -1;
    for (int i = 0; i < dac_time.size(); i++) begin
      value = dac_value[i];
      // Samples left out of the comparison follow the last compared one
      if (dac_to_expect[i] >= 0) mapped = i;
      signal_time = mapped < 0 ? -1 : dac_to_expect[mapped] + (i - mapped);
      for (int a = 0; a < 8; a++) begin
        in_phase = value[255 - 32 * a -: 16];
        quadrature = value[239 - 32 * a -: 16];
        if (in_phase == 0 && quadrature == 0) zero_run[a]++;
        else begin
          if (zero_run[a] >= 8 && signal_time >= 0 &&
              (window_opens(signal_time) || signal_time == 80 * start_frame)) windows++;
          else if (zero_run[a] >= 8) begin
            reopened++;
            if (in_phase > FULL_SCALE_QUARTER || in_phase < -FULL_SCALE_QUARTER ||
                quadrature > FULL_SCALE_QUARTER || quadrature < -FULL_SCALE_QUARTER) begin
              steps++;
              note_failure($sformatf("antenna %0d steps to %0d %0d at %0.1f ns", a, in_phase,
                                     quadrature, dac_time[i]));
            end
          end
          zero_run[a] = 0;
        end
      end
    end
    // Icarus loses a string chosen by the conditional operator, hence the if
    text = "";
    if (start_frame >= 0 || tdd_frame.size() > 0) text = $sformatf(", %0d beam starts and TDD window openings", windows);
    check(steps == 0, "gate reopening", $sformatf("%0d reopenings, %0d steps%s", reopened, steps, text));
  endtask

  // Run
  real stop_time;

  initial begin : main
    real timeout_us;
    int  framing_errors;
    bit  excused;
    string vcd;
    string phy_text;
    string phy_mdc_text;
    bit  phy_judged;
    string missing_text;
    int    missing_count;
    if (!$value$plusargs("case=%s", case_dir)) begin
      check(0, "case files", "no +case=<directory>");
      $display("case none: FAIL");
      $display("%0d passed, %0d failed", checks_passed, checks_failed);
      $fatal(1, "no case given");
    end
    case_name = case_dir;
    for (int i = 0; i < case_dir.len(); i++)
      if (case_dir[i] == "/" && i + 1 < case_dir.len()) case_name = case_dir.substr(i + 1, case_dir.len() - 1);
    void'($value$plusargs("seed=%d", seed));
    for (int l = 0; l < 8; l++) lane_skew_ui[l] = 0.0;
    // Oscillator offsets follow the seed, the same in both simulators
    phy_ppm = real'(((seed * 7919) % 201 + 201) % 201) - 100.0;
    sup_ppm = real'(((seed * 104729) % 101 + 101) % 101) - 50.0;
    phy_start = 0.5 + 0.1 * real'(((seed * 31) % 70 + 70) % 70);
    sup_start = 0.5 + 0.1 * real'(((seed * 53) % 390 + 390) % 390);
    unknown_from = 13000.0;
    unknown_from_given = $value$plusargs("unknown_from_ns=%f", unknown_from);
    if ($value$plusargs("vcd=%s", vcd)) begin
      $dumpfile(vcd);
      $dumpvars(0, dbf_tb);
    end

    read_settings();
    if (phy_ppm_given) phy_ppm = phy_ppm_setting;
    if (sup_ppm_given) sup_ppm = sup_ppm_setting;
    void'($value$plusargs("frames=%d", case_frames));
    void'($value$plusargs("link_phase_ns=%f", link_phase_ns));
    void'($value$plusargs("link_ppm=%f", link_ppm));
    read_link();
    read_frames("mgmt_tx.hex", 1);
    read_frames("mgmt_rx.hex", 0);
    read_expect();
    read_events();
    if (files_ok && case_frames * SLOTS_PER_FRAME > link_words.size()) begin
      check(0, "case files", $sformatf("%0d frames asked, link.hex holds %0d",
                                       case_frames, link_words.size() / SLOTS_PER_FRAME));
      files_ok = 0;
    end
    if (files_ok && case_frames == 0) case_frames = link_words.size() / SLOTS_PER_FRAME;
    if (files_ok && case_variant != VARIANT) begin
      check(0, "variant", $sformatf("case is for variant %s, this build is %s",
                                    case_variant ? "B" : "A", VARIANT ? "B" : "A"));
      files_ok = 0;
    end
    if (!files_ok) begin
      $display("case %s: FAIL (case files)", case_name);
      $display("%0d passed, %0d failed", checks_passed, checks_failed);
      $fatal(1, "case files unusable");
    end

    // Host addresses follow the first request of the case
    if (request_frame.size() > 0 && frame_length[request_frame[0]] > 42) begin
      for (int i = 0; i < 6; i++) host_mac[i] = pool_byte(request_frame[0], 14 + i);
      if (pool_byte(request_frame[0], 20) == 8'h08 && pool_byte(request_frame[0], 21) == 8'h00) begin
        for (int i = 0; i < 4; i++) host_ip[i] = pool_byte(request_frame[0], 34 + i);
        host_port = {pool_byte(request_frame[0], 42), pool_byte(request_frame[0], 43)};
        own_port = host_port + 16'd1;
      end
    end

    segment_time = T_ORIGIN + link_phase_ns;
    segment_period = T_BIT / (1.0 + link_ppm * 1.0e-6);
    link_first_bit = -longint'($floor((segment_time - 20.0) / (2.0 * T_BIT))) * 2;
    for (int i = 0; i < event_kind.size(); i++)
      if (event_kind[i] == "link_error") begin
        error_slot.push_back(event_arg0[i]);
        error_mask.push_back(event_arg1[i]);
      end
    link_last_bit = longint'(case_frames) * SLOTS_PER_FRAME * BITS_PER_SLOT - 1;
    stop_time = bit_time(link_last_bit) + 1000.0;
    timeout_us = 0.0;
    if ($value$plusargs("timeout_us=%f", timeout_us) && timeout_us * 1000.0 < stop_time) begin
      check(0, "run length", $sformatf("case needs %0.1f us, timeout is %0.1f us", stop_time / 1000.0, timeout_us));
      stop_time = timeout_us * 1000.0;
    end
    $display("case %s: variant %s, %0d frames, link phase %0.2f ns, %0.1f ppm, PHY %0.0f ppm, supervision %0.0f ppm, seed %0d",
             case_name, VARIANT ? "B" : "A", case_frames, link_phase_ns, link_ppm, phy_ppm, sup_ppm, seed);

    #(stop_time - $realtime);

    // Checks at the end of the run. The 10 us after each reset or reference
    // stop are left out of the framing check, because a cut sample is allowed there.
    framing_errors = 0;
    foreach (framing_error_time[i]) begin
      excused = 0;
      foreach (disturbance_time[j])
        if (framing_error_time[i] >= disturbance_time[j] && framing_error_time[i] < disturbance_time[j] + 10000.0)
          excused = 1;
      if (!excused) begin
        framing_errors++;
        if (framing_errors <= 5) note_failure($sformatf("frame-clock lane wrong at %0.1f ns", framing_error_time[i]));
      end
    end
    check(framing_checked > 0 && framing_errors == 0, "frame-clock lane",
          $sformatf("%0d samples after reset, %0d bad, %0d cut by resets", framing_checked, framing_errors,
                    framing_error_time.size() - framing_errors));
    if (unknown_from_given)
      check(unknown_seen == 0, "known outputs", $sformatf("%0d unknown values after %0.0f ns",
                                                          unknown_seen, unknown_from));
    else
      check(unknown_seen == 0 && sup_known_from >= 0.0 && mgmt_known_from >= 0.0 && dac_known_from >= 0.0,
            "known outputs", $sformatf("%0d unknown values after reset (supervision pins from %0.1f ns, RGMII from %0.1f ns, DAC lanes from %0.1f ns)",
                                       unknown_seen, sup_known_from, mgmt_known_from, dac_known_from));
`ifndef GATE
    $display("info link lock rose %0d times, first at %0.1f ns; core saw %0d bad blocks",
             lock_rise_time.size(), lock_rise_time.size() > 0 ? lock_rise_time[0] : -1.0,
             link_bad_time.size());
`endif
    analyse();
    if (capture_frame >= 0) capture_checks();
    recovery_checks();
    gate_checks();
    if ($test$plusargs("rate")) rate_checks();
    if (awaiting) begin
      replies_missing++;
      note_failure("run ended while a reply was awaited");
    end
    check(reply_mismatches == 0 && replies_missing == 0 && replies_extra == 0 && capture_errors == 0,
          "management replies", $sformatf("%0d of %0d replies, %0d differ, %0d missing, %0d extra%s",
                                          replies_seen, reply_frame.size(), reply_mismatches,
                                          replies_missing, replies_extra,
                                          frames_cut > 0 ? $sformatf(", %0d cut by a management reset", frames_cut) : ""));
    check(replies_seen == reply_frame.size(), "management complete",
          $sformatf("%0d of %0d expected replies arrived", replies_seen, reply_frame.size()));
    if (mgmt_deadline_frame >= 0 && reply_frame.size() > 0)
      check(replies_seen == reply_frame.size() && last_reply_time <= bit_time(
              longint'(mgmt_deadline_frame) * SLOTS_PER_FRAME * BITS_PER_SLOT),
            "management deadline", $sformatf("last reply at %0.1f ns, deadline frame %0d",
                                             last_reply_time, mgmt_deadline_frame));
    if (resets_requested > 0)
      check(probe_failures == 0 && resets_done == resets_requested, "soft resets",
            $sformatf("%0d of %0d done, %0d probes, %0d failures", resets_done, resets_requested,
                      probes_sent, probe_failures));
    if (writes_requested > 0)
      check(writes_after_reset == writes_requested && writes_after_late == 0, "write after reset",
            $sformatf("%0d of %0d aimed writes answered OK in the first core cycles", 
                      writes_after_reset - writes_after_late, writes_requested));
    if (cut_frames > 0)
      check(cut_frames_answered == 0, "frame across reset",
            $sformatf("%0d frames sent across a management reset, %0d answered", cut_frames, cut_frames_answered));
`ifndef GATE
    check(fifo_peak[0] <= BEAM_FIFO_LIMIT && fifo_peak[1] <= BEAM_FIFO_LIMIT && fifo_peak[2] <= BEAM_FIFO_LIMIT &&
          fifo_peak[3] <= BEAM_FIFO_LIMIT && fifo_peak[4] <= BEAM_FIFO_LIMIT && fifo_peak[5] <= BEAM_FIFO_LIMIT,
          "beam FIFO level", $sformatf("peaks %0d %0d %0d %0d %0d %0d words, limit %0d", fifo_peak[0], fifo_peak[1],
                                       fifo_peak[2], fifo_peak[3], fifo_peak[4], fifo_peak[5], BEAM_FIFO_LIMIT));
`endif
    if (mdio_frames_wanted >= 0 || phy.frames > 0 || phy.errors > 0)
      check(phy.errors == 0 && (mdio_frames_wanted < 0 || phy.frames == mdio_frames_wanted), "MDIO frames",
            $sformatf("%0d frames at the PHY (%0d wanted), %0d reads and %0d writes of address 1, %0d errors",
                      phy.frames, mdio_frames_wanted, phy.reads, phy.writes, phy.errors));
    // An RTL that does not take the lengths from the testbench is held to them only by a case
    // about the PHY reset
    phy_mdc_text = "after no pulse";
    if (phy.earliest_mdc < 1.0e12)
      phy_mdc_text = $sformatf("%0.1f ns after a pulse (%0.1f needed)", phy.earliest_mdc, PHY_WAIT_MIN_NS);
    phy_text = $sformatf("%0d pulses (%0d wanted), shortest %0.1f ns (%0.1f needed), first MDC %s, %0d errors",
                         phy.resets, phy_resets_wanted, phy.resets > 0 ? phy.shortest_reset : 0.0,
                         PHY_RESET_MIN_NS, phy_mdc_text, phy.reset_errors);
    phy_judged = 0;
`ifdef PHY_RESET_PARAMETERS
    phy_judged = 1;
`endif
    if (phy_judged || phy_resets_wanted >= 0)
      check(phy.reset_errors == 0 && (phy_resets_wanted < 0 || phy.resets == phy_resets_wanted), "PHY reset", phy_text);
    else
      $display("info PHY reset: %s, not judged because dbf_top keeps its own lengths", phy_text);
    if (spi_transfers_wanted >= 0 || dac_spi.transfers + clock_spi.transfers > 0 ||
        dac_spi.errors + clock_spi.errors > 0)
      check(dac_spi.errors == 0 && clock_spi.errors == 0 &&
            (spi_transfers_wanted < 0 || dac_spi.transfers + clock_spi.transfers == spi_transfers_wanted),
            "SPI transfers", $sformatf("%0d to the DAC, %0d to the clock chip (%0d wanted), %0d errors",
                                       dac_spi.transfers, clock_spi.transfers, spi_transfers_wanted,
                                       dac_spi.errors + clock_spi.errors));
    if (aimed_resets > 0) begin
      check(aimed_missed == 0, "aimed core reset", $sformatf("%0d of %0d resets began inside their cycles",
                                                             aimed_resets - aimed_missed, aimed_resets));
      missing_text = "";
      missing_count = 0;
      foreach (reset_slot_wanted[i])
        if (!slot_hit[reset_slot_wanted[i]]) begin
          missing_text = {missing_text, $sformatf(" %0d", reset_slot_wanted[i])};
          missing_count++;
        end
      if (reset_slot_wanted.size() > 0)
        check(missing_count == 0, "reset slots", $sformatf("%0d slots wanted, %0d not hit%s",
              reset_slot_wanted.size(), missing_count, missing_text));
    end
    if (link_aims > 0)
      check(link_aims_missed + link_aim_armed == 0, "aimed link reset",
            $sformatf("%0d of %0d resets stopped the link clock divider with the marker high",
                      link_aims - link_aims_missed - link_aim_armed, link_aims));
    if (first_access_checked > 0)
      check(first_access_late == 0, "first access after reset",
            $sformatf("%0d aimed, %0d not in the first cycles after the reset", first_access_checked,
                      first_access_late));

    $display("case %s: %s (%0d checks passed, %0d failed)", case_name,
             checks_failed == 0 ? "PASS" : "FAIL", checks_passed, checks_failed);
    $display("%0d passed, %0d failed", checks_passed, checks_failed);
    if (checks_failed != 0) $fatal(1, "case failed");
    $finish;
  end

endmodule

// Clause 22 PHY with a register file. It answers up to 300 ns after the MDC
// rise and shows the wrong level before that, so an early sample reads wrong.
module dbf_tb_phy #(
  parameter logic [4:0] ADDRESS = 5'd1,
  parameter real OUTPUT_NS = 300.0,
  parameter real SETUP_NS = 10.0,
  parameter real HOLD_NS = 10.0,
  parameter real RESET_MIN_NS = 0.0,
  parameter real WAIT_MIN_NS = 0.0
) (
  input  logic reset_n,
  input  logic mdc,
  input  logic mdio,
  output logic drive,
  output logic value
);

  logic [15:0] registers[32];
  int          errors = 0;
  int          frames = 0;
  int          reads = 0;
  int          writes = 0;

  task automatic reset_registers;
    for (int r = 0; r < 32; r++) registers[r] = 16'h0000;
    registers[0] = 16'h1140;
    registers[1] = 16'h7949;
    registers[2] = 16'h0022;
    registers[3] = 16'h1622;
    registers[4] = 16'h01E1;
  endtask

  task automatic fail(input string text);
    errors++;
    if (errors <= 10) $display("  %0.3f ns: PHY: %s", $realtime, text);
  endtask

  // Reset pulse length and the quiet time on MDC after it. The power-on pulse counts from time 0.
  int  resets = 0;
  int  reset_errors = 0;
  real reset_fall = 0.0;
  real reset_rise = -1.0;
  real shortest_reset = 1.0e12;
  real earliest_mdc = 1.0e12;

  always @(negedge reset_n) reset_fall = $realtime;

  always @(posedge reset_n) begin
    resets++;
    reset_rise = $realtime;
    if ($realtime - reset_fall < shortest_reset) shortest_reset = $realtime - reset_fall;
    if ($realtime - reset_fall < RESET_MIN_NS) begin
      reset_errors++;
      $display("  %0.3f ns: PHY: reset low for %0.1f ns, %0.1f ns needed", $realtime, $realtime - reset_fall,
               RESET_MIN_NS);
    end
  end

  always @(posedge mdc) begin
    if (reset_n !== 1'b1) begin
      reset_errors++;
      $display("  %0.3f ns: PHY: MDC rises while the PHY is in reset", $realtime);
    end else if (reset_rise >= 0.0) begin
      if ($realtime - reset_rise < earliest_mdc) earliest_mdc = $realtime - reset_rise;
      if ($realtime - reset_rise < WAIT_MIN_NS) begin
        reset_errors++;
        $display("  %0.3f ns: PHY: MDC rises %0.1f ns after the reset, %0.1f ns needed", $realtime,
                 $realtime - reset_rise, WAIT_MIN_NS);
      end
      reset_rise = -1.0;
    end
  end

  initial begin
    reset_registers();
    drive = 1'b0;
    value = 1'b1;
  end

  // Output delay
  int generation = 0;

  task automatic present(input logic next_drive, input logic next_value);
    automatic int mine = ++generation;
    if (next_drive) begin
      drive = 1'b1;
      value = ~next_value;
    end
    fork
      begin
        #(OUTPUT_NS);
        if (mine == generation) begin
          drive = next_drive;
          value = next_drive ? next_value : 1'b1;
        end
      end
    join_none
  endtask

  // MDC widths and MDIO setup and hold, while the controller drives
  real mdc_rise = -1.0e9;
  real mdc_fall = -1.0e9;
  real mdio_change = -1.0e9;
  bit  answering = 0;

  always @(posedge mdc) begin
    if ($realtime - mdc_fall < 160.0 || $realtime - mdc_rise < 400.0)
      fail($sformatf("MDC low %0.1f ns, period %0.1f ns", $realtime - mdc_fall, $realtime - mdc_rise));
    if (!drive && !answering && $realtime - mdio_change < SETUP_NS)
      fail($sformatf("MDIO setup %0.1f ns", $realtime - mdio_change));
    mdc_rise = $realtime;
  end

  always @(negedge mdc) begin
    if ($realtime - mdc_rise < 160.0) fail($sformatf("MDC high %0.1f ns", $realtime - mdc_rise));
    mdc_fall = $realtime;
  end

  always @(mdio) begin
    if (!drive && !answering && $realtime - mdc_rise < HOLD_NS)
      fail($sformatf("MDIO changed %0.1f ns after MDC rose", $realtime - mdc_rise));
    if (drive && mdio !== value) fail("MDIO driven by both ends");
    mdio_change = $realtime;
  end

  // Frame decoder, one step per MDC rise
  int          ones = 0;
  int          count = 0;
  int          answer_bit = 0;
  logic [13:0] header = '0;
  logic [17:0] tail = '0;
  logic [15:0] answer = '0;

  always @(negedge reset_n) begin
    generation++;
    reset_registers();
    drive = 1'b0;
    value = 1'b1;
    answering = 0;
    count = 0;
    ones = 0;
  end

  always @(posedge mdc) if (reset_n === 1'b1) begin
    if (answering) begin
      if (answer_bit < 16) present(1'b1, answer[15 - answer_bit]);
      else begin
        present(1'b0, 1'b1);
        answering = 0;
        count = 0;
      end
      answer_bit++;
    end else if (count == 0) begin
      if (mdio === 1'b1) ones++;
      else begin
        if (mdio !== 1'b0) fail("MDIO unknown in the preamble");
        else if (ones < 32) fail($sformatf("start after %0d preamble bits", ones));
        else begin
          header = '0;
          count = 1;
        end
        ones = 0;
      end
    end else if (count < 14) begin
      header = {header[12:0], mdio};
      count++;
      if (count == 14) begin
        frames++;
        if (header[13:12] != 2'b01 || (header[11:10] != 2'b10 && header[11:10] != 2'b01)) begin
          fail($sformatf("start and operation %b", header[13:10]));
          count = 0;
        end else if (header[11:10] == 2'b10 && header[9:5] != ADDRESS) count = 0;
      end
    end else if (header[11:10] == 2'b10) begin
      // Read: the first turnaround bit is released, we drive the second
      if (mdio !== 1'b1) fail("MDIO not released in the first turnaround bit");
      answer = registers[header[4:0]];
      answering = 1;
      answer_bit = 0;
      reads++;
      present(1'b1, 1'b0);
    end else begin
      tail = {tail[16:0], mdio};
      count++;
      if (count == 32) begin
        if (tail[17:16] != 2'b10) fail($sformatf("write turnaround %b", tail[17:16]));
        else if (header[9:5] == ADDRESS) begin
          registers[header[4:0]] = tail[15:0];
          writes++;
        end
        count = 0;
      end
    end
  end

endmodule

// SPI mode 0 target with a 16-bit instruction (bit 15 set for a read, address
// below it) and one data byte. It shifts on the SCLK fall and shows the wrong
// level for its 20 ns output delay.
module dbf_tb_spi_target #(
  parameter string NAME = "target",
  parameter real OUTPUT_NS = 20.0,
  parameter real SETUP_NS = 5.0,
  parameter real HOLD_NS = 5.0
) (
  input  logic sclk,
  input  logic mosi,
  input  logic cs_n,
  input  logic other_cs_n,
  output logic drive,
  output logic value
);

  logic [7:0]  registers[4096];
  int          errors = 0;
  int          transfers = 0;
  int          bit_count = 0;
  logic [31:0] received = '0;
  logic [15:0] instruction = '0;
  logic [7:0]  data_out = '0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 10) $display("  %0.3f ns: %s SPI: %s", $realtime, NAME, text);
  endtask

  initial begin
    for (int r = 0; r < 4096; r++) registers[r] = 8'(r * 37 + 11);
    drive = 1'b0;
    value = 1'b1;
  end

  int generation = 0;

  task automatic present(input logic next_value);
    automatic int mine = ++generation;
    drive = 1'b1;
    value = ~next_value;
    fork
      begin
        #(OUTPUT_NS);
        if (mine == generation && cs_n === 1'b0) value = next_value;
      end
    join_none
  endtask

  function automatic logic output_bit(input int k);
    return (k >= 16 && k < 24 && instruction[15]) ? data_out[23 - k] : 1'b0;
  endfunction

  real select_time = -1.0e9;
  real deselect_time = -1.0e9;
  real sclk_rise = -1.0e9;
  real sclk_fall = -1.0e9;
  real mosi_change = -1.0e9;

  always @(negedge cs_n) if ($realtime > 0.0) begin
    if (sclk !== 1'b0) fail("SCLK not low at select");
    if (other_cs_n !== 1'b1) fail("both chip selects low");
    if ($realtime - deselect_time < 80.0) fail($sformatf("deselected for %0.1f ns", $realtime - deselect_time));
    select_time = $realtime;
    bit_count = 0;
    received = '0;
    instruction = '0;
    present(output_bit(0));
  end

  always @(posedge cs_n) if ($realtime > 0.0) begin
    if (sclk !== 1'b0) fail("SCLK not low at deselect");
    if (bit_count > 0 && $realtime - sclk_rise < 80.0)
      fail($sformatf("select held %0.1f ns after the last rise", $realtime - sclk_rise));
    if (bit_count == 24 && !instruction[15]) registers[instruction[11:0]] = received[7:0];
    transfers++;
    deselect_time = $realtime;
    generation++;
    drive = 1'b0;
    value = 1'b1;
  end

  always @(posedge sclk) if (cs_n === 1'b0) begin
    if (bit_count == 0 && $realtime - select_time < 10.0)
      fail($sformatf("select setup %0.1f ns", $realtime - select_time));
    if (bit_count > 0 && $realtime - sclk_fall < 25.0) fail($sformatf("SCLK low %0.1f ns", $realtime - sclk_fall));
    if ($realtime - mosi_change < SETUP_NS) fail($sformatf("MOSI setup %0.1f ns", $realtime - mosi_change));
    if (mosi !== 1'b0 && mosi !== 1'b1) fail("MOSI unknown");
    if (bit_count < 32) received = {received[30:0], mosi};
    bit_count++;
    if (bit_count == 16) begin
      instruction = received[15:0];
      data_out = registers[instruction[11:0]];
    end
    sclk_rise = $realtime;
  end

  always @(negedge sclk) if (cs_n === 1'b0) begin
    if ($realtime - sclk_rise < 25.0) fail($sformatf("SCLK high %0.1f ns", $realtime - sclk_rise));
    sclk_fall = $realtime;
    present(output_bit(bit_count));
  end

  always @(mosi) begin
    if (cs_n === 1'b0 && $realtime - sclk_rise < HOLD_NS)
      fail($sformatf("MOSI changed %0.1f ns after SCLK rose", $realtime - sclk_rise));
    mosi_change = $realtime;
  end

endmodule
