// Dual-clock FIFO with gray pointers, a speculative write side and a first-word fall-through read side.
// Writes advance a private pointer. The reader only sees them once write_commit publishes that
// pointer, and write_discard drops everything written since the last commit. The read side can
// flush to the published pointer, and it does the same while in reset, so a reset of either side
// followed by a flush leaves the FIFO empty. A commit moves the published pointer by a whole
// block and a flush moves the read pointer by the whole level, so a synchronized pointer can mix
// old and new bits for a cycle, and such a jump is only taken from two equal samples in a row.
// Both synchronized pointers are converted from gray code one cycle after they are synchronized,
// which only makes full and empty a little late.
// The word that becomes the head on the next advance is brought out as well, so that a reader
// far away can keep its own registered copy of the head.
module dbf_async_fifo #(
  parameter int WIDTH     = 36,
  parameter int ADDR_BITS = 9
) (
  input  logic             write_clk,
  input  logic             write_rst,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  input  logic             write_commit,
  input  logic             write_discard,
  output logic             write_full,

  input  logic             read_clk,
  input  logic             read_rst,
  input  logic             read_flush,
  input  logic             read_pop,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  output logic             read_next_valid,
  output logic [WIDTH-1:0] read_next_data
);

  localparam int DEPTH = 1 << ADDR_BITS;

  function automatic logic [ADDR_BITS:0] to_gray(input logic [ADDR_BITS:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [ADDR_BITS:0] from_gray(input logic [ADDR_BITS:0] value);
    logic [ADDR_BITS:0] result;
    result[ADDR_BITS] = value[ADDR_BITS];
    for (int i = ADDR_BITS - 1; i >= 0; i--) result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  logic [WIDTH-1:0] memory [DEPTH];

  // Write side
  logic [ADDR_BITS:0] write_pointer;
  logic [ADDR_BITS:0] commit_pointer;
  logic [ADDR_BITS:0] commit_gray;
  logic [ADDR_BITS:0] read_gray_at_write;
  logic [ADDR_BITS:0] read_gray_previous;
  logic [ADDR_BITS:0] read_pointer_at_write;

  // The level that the top-level testbench reads needs the top bit of read_pointer
  // verilator lint_off UNUSEDSIGNAL
  logic [ADDR_BITS:0] read_pointer;
  // verilator lint_on UNUSEDSIGNAL
  logic [ADDR_BITS:0] read_gray;
  logic [ADDR_BITS:0] commit_gray_at_read;
  logic [ADDR_BITS:0] commit_gray_converted;
  logic [ADDR_BITS:0] commit_pointer_at_read;
  logic               fetch;

  dbf_sync_bits #(.WIDTH(ADDR_BITS + 1), .STAGES(2)) read_pointer_sync (
    .clk(write_clk), .async_in(read_gray), .sync_out(read_gray_at_write)
  );

  // The full flag keeps the last read pointer that two samples in a row agreed on. That pointer
  // is never ahead of the real one, so a mixed sample during a flush can only make the flag late.
  always_ff @(posedge write_clk) begin
    read_gray_previous <= read_gray_at_write;
    if (read_gray_at_write == read_gray_previous)
      read_pointer_at_write <= from_gray(read_gray_at_write);
  end
  assign write_full = (write_pointer - read_pointer_at_write) >= (ADDR_BITS + 1)'(DEPTH);

  // The memory write is registered once more, because the block RAM often sits far from the
  // writer, next to the reader. A word is stored no later than the commit that covers it is
  // published, and the reader sees that commit two read_clk cycles later at the earliest.
  logic                 store;
  logic [ADDR_BITS-1:0] store_address;
  logic [WIDTH-1:0]     store_data;

  always_ff @(posedge write_clk) begin
    store         <= !write_rst && write_enable && !write_full;
    store_address <= write_pointer[ADDR_BITS-1:0];
    store_data    <= write_data;
  end

  always_ff @(posedge write_clk)
    if (store) memory[store_address] <= store_data;

  always_ff @(posedge write_clk) begin
    if (write_rst) begin
      write_pointer  <= '0;
      commit_pointer <= '0;
      commit_gray    <= '0;
    end else begin
      if (write_discard)                     write_pointer <= commit_pointer;
      else if (write_enable && !write_full)  write_pointer <= write_pointer + 1'b1;
      if (write_commit) begin
        commit_pointer <= write_pointer;
        commit_gray    <= to_gray(write_pointer);
      end
    end
  end

  // Read side

  dbf_sync_bits #(.WIDTH(ADDR_BITS + 1), .STAGES(2)) commit_pointer_sync (
    .clk(read_clk), .async_in(commit_gray), .sync_out(commit_gray_at_read)
  );

  always_ff @(posedge read_clk) begin
    commit_gray_converted  <= commit_gray_at_read;
    commit_pointer_at_read <= from_gray(commit_gray_at_read);
  end

  // The block RAM reads the word at read_pointer in the cycle in which the synchronized commit
  // pointer first covers it, one read_clk cycle after the synchronizer. Its output then already
  // holds the word whenever fetch takes it, and staged_data can be a fabric register that a
  // distant reader copies without the 5 ns clock-to-output of the RAM.
  logic                 restart_request;
  logic                 restart_waiting;
  logic                 restart;
  logic                 commit_steady;
  logic                 committed;
  logic [ADDR_BITS:0]   following;
  logic [ADDR_BITS:0]   following_gray;
  logic [ADDR_BITS-1:0] ram_address;
  logic                 ram_read;
  logic [WIDTH-1:0]     ram_data;
  logic                 staged;
  logic                 advance;
  logic [WIDTH-1:0]     staged_data;

  // A restart loads the commit pointer only when two samples in a row agree, and it is held
  // past its request until it has done so. A commit gives at most two changing samples and
  // commits are a block apart, so the hold is two cycles at most. Outside a restart a mixed
  // sample does no harm, because it lasts one cycle and the one word fetched in it is below the
  // new commit.
  assign restart_request = read_rst || read_flush;
  assign restart         = restart_request || restart_waiting;
  assign commit_steady   = commit_gray_at_read == commit_gray_converted;
  assign committed       = read_gray != commit_gray_converted;
  assign advance         = staged && (!read_valid || read_pop);
  assign fetch           = !restart && committed && (!staged || advance);

  always_ff @(posedge read_clk) begin
    restart_waiting <= restart && !commit_steady;
    if (restart) begin
      if (commit_steady) begin
        read_pointer   <= commit_pointer_at_read;
        read_gray      <= commit_gray_converted;
        following      <= commit_pointer_at_read + 1'b1;
        following_gray <= to_gray(commit_pointer_at_read + 1'b1);
      end
      staged       <= 1'b0;
      read_valid   <= 1'b0;
    end else begin
      if (fetch) begin
        read_pointer   <= following;
        read_gray      <= following_gray;
        following      <= following + 1'b1;
        following_gray <= to_gray(following + 1'b1);
      end
      if (fetch)        staged <= 1'b1;
      else if (advance) staged <= 1'b0;
      if (advance)       read_valid <= 1'b1;
      else if (read_pop) read_valid <= 1'b0;
    end
  end

  // RAM stage. The pointer after read_pointer is kept in registers of its own, so no adder
  // lies between them and the RAM. A restart reads nothing, because the cycle after its load
  // is never a fetch and reads the word at the loaded pointer.
  assign ram_address = committed ? following[ADDR_BITS-1:0] : read_pointer[ADDR_BITS-1:0];

  // Every compare starts at registers, and the fetch only selects among them
  assign ram_read = !restart && (committed ? fetch && following_gray != commit_gray_at_read
                                           : read_gray != commit_gray_at_read);

  always_ff @(posedge read_clk)
    if (ram_read) ram_data <= memory[ram_address];

  // Next head and head
  always_ff @(posedge read_clk)
    if (fetch) staged_data <= ram_data;

  always_ff @(posedge read_clk)
    if (advance) read_data <= staged_data;

  assign read_next_valid = staged;
  assign read_next_data  = staged_data;

endmodule
