// Calibration capture of the eight DAC sample streams
//
// The write side in core_clk waits, once armed, for the eligible out_frame_start of the frame
// named in CAPTURE_START, skips the sample offset and writes the next 3,072 out_valid samples of
// all antennas into 48 block RAMs. A frame start counts only once a frame message has confirmed
// the core's frame numbers since the last relock or alignment. The management side in mgmt_clk
// serves the registers, hands arm and cancel to the write side by a toggle and answers the write
// only when the write side has answered, and reads the RAMs only while the status shows a
// complete capture of the last arm.
module dbf_capture
  import dbf_pkg::REG_OK, dbf_pkg::REG_BUSY, dbf_pkg::REG_BADADDR, dbf_pkg::REG_REFUSED, dbf_pkg::MSG_FRAME;
(
  input  logic             core_clk,
  // verilator lint_off SYNCASYNCNET
  input  logic             write_rst,
  // verilator lint_on SYNCASYNCNET
  input  logic             out_valid,
  input  logic [7:0][31:0] out_data,
  input  logic             out_frame_start,
  input  logic [15:0]      out_frame_num,
  input  logic             out_aligned,
  input  logic             link_locked,
  input  logic             blk_mark,
  input  logic             msg_valid,
  input  logic             msg_ready,
  input  logic [3:0]       msg_type,
  input  logic [15:0]      msg_frame,

  input  logic             mgmt_clk,
  input  logic             mgmt_rst,
  input  logic             bus_start,
  input  logic             bus_write,
  input  logic [19:0]      bus_address,
  input  logic [31:0]      bus_wdata,
  output logic             bus_done,
  output logic [31:0]      bus_rdata,
  output logic [1:0]       bus_status
);

  localparam int ANTENNAS = 8;
  localparam int DEPTH    = 3;
  localparam logic [11:0] LAST_SAMPLE = 12'd3071;
  localparam logic [6:0]  LAST_OFFSET = 7'd79;

  typedef enum logic [1:0] {IDLE, ARMED, RUNNING} capture_state_t;

  typedef struct packed {
    logic [15:0] frame_now;
    logic [15:0] first_frame;
    logic [6:0]  first_offset;
    logic        frame_ready;
    logic        ack;
    logic        accept;
    logic        aborted;
    logic        complete;
    logic        running;
    logic        armed;
  } capture_status_t;

  // Command registers in mgmt_clk. Only power-on sets them, because the write side may be
  // sampling them when a management reset starts.
  // verilator lint_off PROCASSINIT
  logic        command_toggle  = 1'b0;
  logic        command_arm     = 1'b0;
  logic [15:0] start_frame     = '0;
  logic [6:0]  start_offset    = '0;
  // verilator lint_on PROCASSINIT

  // Write side

  // Write-side reset, set at once and released on the next core_clk edge. It feeds the status
  // synchronizers from a register, because the route from core_rst through the OR gate into
  // them crossed the die. The set is asynchronous so that the reset still shows while core_clk
  // is stopped.
  // verilator lint_off PROCASSINIT
  logic write_reset = 1'b1;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge core_clk or posedge write_rst)
    if (write_rst) write_reset <= 1'b1;
    else           write_reset <= 1'b0;

  // Command toggle in, followed even during reset so that a command sent then is answered busy
  // verilator lint_off PROCASSINIT
  (* async_reg = "true" *) logic [1:0] command_sync = '0;
  logic command_seen = 1'b0;
  // verilator lint_on PROCASSINIT
  logic new_command;

  always_ff @(posedge core_clk) begin
    command_sync <= {command_sync[0], command_toggle};
    command_seen <= command_sync[1];
  end

  assign new_command = command_sync[1] != command_seen;

  // Core outputs registered at the shell edge
  // verilator lint_off PROCASSINIT
  logic             sample_valid       = 1'b0;
  logic             sample_frame_start = 1'b0;
  logic             sample_aligned     = 1'b0;
  // verilator lint_on PROCASSINIT
  logic [15:0]      sample_frame;
  logic [7:0][31:0] sample_data;

  always_ff @(posedge core_clk) begin
    sample_valid       <= out_valid;
    sample_frame_start <= out_valid && out_frame_start;
    sample_aligned     <= out_aligned;
    sample_frame       <= out_frame_num;
    sample_data        <= out_data;
  end

  // Frame messages as the core takes them, block markers and the link lock
  // verilator lint_off PROCASSINIT
  logic        message_seen = 1'b0;
  logic        mark_seen    = 1'b0;
  logic        lock_now     = 1'b0;
  logic        lock_before  = 1'b0;
  // verilator lint_on PROCASSINIT
  logic [15:0] message_frame;
  logic        relock;

  always_ff @(posedge core_clk) begin
    message_seen  <= msg_valid && msg_ready && msg_type == MSG_FRAME;
    message_frame <= msg_frame;
    mark_seen     <= blk_mark;
    lock_now      <= link_locked;
    lock_before   <= lock_now;
  end

  assign relock = lock_now && !lock_before;

  // Frame number check. The frame start of F leaves the core in slot 48 of frame F + 1, well
  // after the frame message of F + 1, so a start carries the link's number when that number is
  // one below the message taken since the previous start. The timer realigns only on the first
  // marker after a relock or after a core reset, so one confirmed start vouches for the later
  // ones until then. A start between a relock and the next marker is never used.
  // verilator lint_off PROCASSINIT
  logic        message_fresh = 1'b0;
  logic        numbered      = 1'b0;
  logic        relock_hold   = 1'b0;
  logic        frame_matches = 1'b0;
  logic [15:0] message_before = '0;
  // verilator lint_on PROCASSINIT
  logic        confirmed, trusted;

  always_ff @(posedge core_clk) begin
    if (message_seen) message_before <= message_frame - 16'd1;
    frame_matches <= out_frame_num == message_before;

    if (!sample_aligned)         message_fresh <= 1'b0;
    else if (message_seen)       message_fresh <= 1'b1;
    else if (sample_frame_start) message_fresh <= 1'b0;

    if (relock)         relock_hold <= 1'b1;
    else if (mark_seen) relock_hold <= 1'b0;

    if (!sample_aligned || relock) numbered <= 1'b0;
    else if (confirmed)            numbered <= 1'b1;
  end

  assign confirmed = sample_frame_start && !relock_hold && message_fresh && frame_matches;
  assign trusted   = sample_frame_start && sample_aligned && !relock_hold && (numbered || confirmed);

  // Eligible frame starts. The first two trusted ones after alignment are skipped as well,
  // because the core takes the upper frame number bits from the next frame message. A reset
  // of the write side alone leaves the count.
  // verilator lint_off PROCASSINIT
  logic [1:0] aligned_starts = '0;
  // verilator lint_on PROCASSINIT
  logic       eligible;

  always_ff @(posedge core_clk)
    if (!sample_aligned)                       aligned_starts <= '0;
    else if (trusted && aligned_starts != 2'd2) aligned_starts <= aligned_starts + 2'd1;

  assign eligible = trusted && aligned_starts == 2'd2;

  // Capture state
  // verilator lint_off PROCASSINIT
  capture_state_t state        = IDLE;
  logic           complete     = 1'b0;
  logic           aborted      = 1'b0;
  logic           ack_toggle   = 1'b0;
  logic           ack_accept   = 1'b0;
  logic [15:0]    armed_frame  = '0;
  logic [6:0]     armed_offset = '0;
  logic [6:0]     skip         = '0;
  logic [11:0]    write_index  = '0;
  logic [15:0]    first_frame  = '0;
  logic [6:0]     first_offset = '0;
  logic [15:0]    frame_now    = '0;
  // verilator lint_on PROCASSINIT
  logic           trigger, take;
  logic [11:0]    write_position;

  // A command wins over a trigger in the same cycle
  assign trigger        = state == ARMED && eligible && sample_frame == armed_frame && !new_command;
  assign write_position = state == RUNNING ? write_index : 12'd0;
  assign take           = !write_reset && sample_valid
                          && ((state == RUNNING && skip == '0) || (trigger && armed_offset == '0));

  always_ff @(posedge core_clk) begin
    if (trusted) frame_now <= sample_frame;

    if (write_reset) begin
      if (state != IDLE) aborted <= 1'b1;
      state <= IDLE;
      if (new_command) begin
        ack_toggle <= command_sync[1];
        ack_accept <= 1'b0;
      end
    end else begin
      if (new_command) begin
        ack_toggle <= command_sync[1];
        ack_accept <= state != RUNNING;
        if (state != RUNNING) begin
          if (command_arm) begin
            state        <= ARMED;
            armed_frame  <= start_frame;
            armed_offset <= start_offset;
            complete     <= 1'b0;
            aborted      <= 1'b0;
          end else if (state == ARMED) begin
            state <= IDLE;
          end
        end
      end

      if (trigger) begin
        state        <= RUNNING;
        first_frame  <= sample_frame;
        first_offset <= armed_offset;
        skip         <= armed_offset == '0 ? 7'd0 : armed_offset - 7'd1;
        write_index  <= '0;
      end else if (state == RUNNING && sample_valid && skip != '0) begin
        skip <= skip - 7'd1;
      end

      if (take) begin
        write_index <= write_position + 12'd1;
        if (write_position == LAST_SAMPLE) begin
          state    <= IDLE;
          complete <= 1'b1;
        end
      end
    end
  end

  // Memory writes, registered once more because the RAMs line a whole EBR row
  // verilator lint_off PROCASSINIT
  logic [DEPTH-1:0] store_block = '0;
  // verilator lint_on PROCASSINIT
  logic [9:0]       store_row;
  logic [7:0][31:0] store_data;

  always_ff @(posedge core_clk) begin
    for (int d = 0; d < DEPTH; d++)
      store_block[d] <= take && write_position[11:10] == 2'(d);
    store_row  <= write_position[9:0];
    store_data <= sample_data;
  end

  // Status out, from registers so that no decode glitch reaches the synchronizers
  localparam int STATUS_BITS = $bits(capture_status_t) + 1;

  // verilator lint_off PROCASSINIT
  capture_status_t write_status = '0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge core_clk) begin
    write_status.frame_now    <= frame_now;
    write_status.first_frame  <= first_frame;
    write_status.first_offset <= first_offset;
    write_status.frame_ready  <= sample_aligned && aligned_starts == 2'd2 && numbered;
    write_status.ack          <= ack_toggle;
    write_status.accept       <= ack_accept;
    write_status.aborted      <= aborted;
    write_status.complete     <= complete;
    write_status.running      <= state == RUNNING;
    write_status.armed        <= state == ARMED;
  end

  // Block RAMs, three deep and two wide (I and Q) per antenna

  // verilator lint_off PROCASSINIT
  logic [9:0]  read_row = '0;
  // verilator lint_on PROCASSINIT
  logic [15:0] ram_word [ANTENNAS][DEPTH][2];

  for (genvar a = 0; a < ANTENNAS; a++) begin : g_antenna
    for (genvar d = 0; d < DEPTH; d++) begin : g_depth
      for (genvar h = 0; h < 2; h++) begin : g_half
        dbf_capture_ram ram (
          .write_clk(core_clk),
          .write(store_block[d]),
          .write_row(store_row),
          .write_data(store_data[a][16*h +: 16]),
          .read_clk(mgmt_clk),
          .read_row(read_row),
          .read_data(ram_word[a][d][h])
        );
      end
    end
  end

  // Management side

  // Status in. A new value is taken when two samples in a row agree, which hides the cycle in
  // which separate synchronizer bits can disagree. The compare has its own register stage.
  // verilator lint_off PROCASSINIT
  (* async_reg = "true" *) logic [STATUS_BITS-1:0] status_meta = '0;
  (* async_reg = "true" *) logic [STATUS_BITS-1:0] status_sync = '0;
  logic [STATUS_BITS-1:0] status_last   = '0;
  logic [STATUS_BITS-1:0] status_agreed = '0;
  logic [STATUS_BITS-1:0] status_held   = '0;
  logic                   status_agree  = 1'b0;
  // verilator lint_on PROCASSINIT
  capture_status_t status;
  logic            status_in_reset;

  always_ff @(posedge mgmt_clk) begin
    status_meta   <= {write_status, write_reset};
    status_sync   <= status_meta;
    status_last   <= status_sync;
    status_agree  <= status_sync == status_last;
    status_agreed <= status_last;
    if (status_agree) status_held <= status_agreed;
  end

  assign {status, status_in_reset} = status_held;

  // Command answer and write side reset. The answer comes with the status it produced, so
  // once a command is answered every read shows its effect.
  // verilator lint_off PROCASSINIT
  (* async_reg = "true" *) logic [1:0] reset_sync = '1;
  // verilator lint_on PROCASSINIT
  logic outstanding, write_busy;

  always_ff @(posedge mgmt_clk)
    reset_sync <= {reset_sync[0], write_reset};

  assign outstanding = status.ack != command_toggle;
  assign write_busy  = reset_sync[1];

  // Request, taken at bus_start
  logic        access;
  logic        access_write;
  logic [19:0] access_address;
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] access_wdata;
  // verilator lint_on UNUSEDSIGNAL

  always_ff @(posedge mgmt_clk)
    if (mgmt_rst) access <= 1'b0;
    else          access <= bus_start;

  always_ff @(posedge mgmt_clk)
    if (bus_start) begin
      access_write   <= bus_write;
      access_address <= bus_address;
      access_wdata   <= bus_wdata;
    end

  // Decode, one register stage
  logic decoded, read_data, read_control, write_control, read_start, write_start;
  logic read_status, read_first, offset_valid, no_command;

  always_ff @(posedge mgmt_clk)
    if (mgmt_rst) decoded <= 1'b0;
    else          decoded <= access;

  always_ff @(posedge mgmt_clk) begin
    read_data     <= access_address[19:16] == 4'h2 && !access_address[15]
                     && access_address[11:0] <= LAST_SAMPLE && !access_write;
    read_control  <= access_address == 20'h00020 && !access_write;
    write_control <= access_address == 20'h00020 && access_write;
    read_start    <= access_address == 20'h00021 && !access_write;
    write_start   <= access_address == 20'h00021 && access_write;
    read_status   <= access_address == 20'h00022 && !access_write;
    read_first    <= access_address == 20'h00023 && !access_write;
    offset_valid  <= access_wdata[22:16] <= LAST_OFFSET;
    no_command    <= access_wdata[1:0] == 2'b00;
  end

  // Answers
  logic        readable, pending;
  logic        waiting;
  logic [3:0]  read_step;
  // verilator lint_off PROCASSINIT
  logic [1:0]  read_depth   = '0;
  logic [2:0]  read_antenna = '0;
  // verilator lint_on PROCASSINIT
  logic [31:0] antenna_word [ANTENNAS];
  logic [31:0] selected_word;

  assign readable = status.complete && !outstanding;
  assign pending  = status.armed || status.running || outstanding;

  // Word select in two stages, depth and then antenna
  always_ff @(posedge mgmt_clk) begin
    for (int a = 0; a < ANTENNAS; a++)
      antenna_word[a] <= {ram_word[a][read_depth][1], ram_word[a][read_depth][0]};
    selected_word <= antenna_word[read_antenna];
  end

  always_ff @(posedge mgmt_clk)
    if (mgmt_rst) begin
      waiting    <= 1'b0;
      read_step  <= '0;
      bus_done   <= 1'b0;
      bus_rdata  <= '0;
      bus_status <= REG_OK;
    end else begin
      bus_done  <= 1'b0;
      read_step <= {read_step[2:0], 1'b0};

      if (decoded) begin
        bus_done   <= 1'b1;
        bus_rdata  <= '0;
        bus_status <= REG_BADADDR;

        if (read_data) begin
          if (readable) begin
            bus_done     <= 1'b0;
            read_step[0] <= 1'b1;
          end else begin
            bus_status <= pending ? REG_BUSY : REG_REFUSED;
          end
        end

        if (read_control)
          bus_status <= REG_OK;

        if (write_control) begin
          if (write_busy || outstanding) begin
            bus_status <= REG_BUSY;
          end else if (no_command) begin
            bus_status <= REG_OK;
          end else begin
            bus_done       <= 1'b0;
            waiting        <= 1'b1;
            command_toggle <= !command_toggle;
            command_arm    <= access_wdata[0];
          end
        end

        if (read_start) begin
          bus_status <= REG_OK;
          bus_rdata  <= {9'd0, start_offset, start_frame};
        end

        if (write_start) begin
          if (outstanding) begin
            bus_status <= REG_BUSY;
          end else if (!offset_valid) begin
            bus_status <= REG_REFUSED;
          end else begin
            bus_status   <= REG_OK;
            start_frame  <= access_wdata[15:0];
            start_offset <= access_wdata[22:16];
          end
        end

        if (read_status) begin
          bus_status <= REG_OK;
          bus_rdata  <= {status.frame_now, 10'd0, status.frame_ready, status_in_reset,
                         status.aborted, status.complete, status.running, status.armed};
        end

        if (read_first) begin
          bus_status <= REG_OK;
          bus_rdata  <= {9'd0, status.first_offset, status.first_frame};
        end
      end

      // The write side may never answer while its clock is stopped, so its reset ends the wait
      if (waiting && (!outstanding || write_busy)) begin
        waiting    <= 1'b0;
        bus_done   <= 1'b1;
        bus_rdata  <= '0;
        bus_status <= !outstanding && status.accept ? REG_OK : REG_BUSY;
      end

      if (read_step[3]) begin
        bus_done   <= 1'b1;
        bus_rdata  <= selected_word;
        bus_status <= REG_OK;
      end
    end

  // Read address, taken one cycle ahead of the decode and held to the answer
  always_ff @(posedge mgmt_clk)
    if (access) begin
      read_row     <= access_address[9:0];
      read_depth   <= access_address[11:10];
      read_antenna <= access_address[14:12];
    end

endmodule
