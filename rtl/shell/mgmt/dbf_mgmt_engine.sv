// Request engine and register bus master
//
// The engine takes one request at a time from the receive slots and walks its
// burst word by word, sending each access to the shell registers, to the other
// shell devices on the aux port, or through the bridge to the core. Shell space is
// 0x00000-0x00FFF and 0x20000-0x2FFFF, and the shell registers keep 0x00000-0x0001F. The first word that does not answer OK ends the burst and
// its index goes into the reply status. Read data is collected in the reply RAM,
// and the slot is handed back only after the reply frame has left.
module dbf_mgmt_engine
  import dbf_mgmt_pkg::*;
  import dbf_pkg::REG_OK, dbf_pkg::REG_BADADDR;
(
  input  logic        mgmt_clk,
  input  logic        mgmt_rst,

  input  logic        request_ready,
  input  request_t    request,
  input  logic        request_slot,
  output logic        request_done,

  output logic [8:0]  slot_address,
  input  logic [31:0] slot_data,

  output logic        reply_write,
  output logic [7:0]  reply_address,
  output logic [31:0] reply_data,

  output logic        bus_write,
  output logic [19:0] bus_address,
  output logic [31:0] bus_wdata,
  output logic        shell_start,
  input  logic        shell_done,
  input  logic [31:0] shell_rdata,
  input  logic [1:0]  shell_status,
  output logic        aux_start,
  input  logic        aux_done,
  input  logic [31:0] aux_rdata,
  input  logic [1:0]  aux_status,
  output logic        core_start,
  input  logic        core_done,
  input  logic [31:0] core_rdata,
  input  logic [1:0]  core_status,

  output logic        reply_valid,
  output request_t    reply,
  output logic [31:0] reply_status,
  output logic [8:0]  reply_words,
  input  logic        reply_sent
);

  typedef enum logic [2:0] {IDLE, FETCH, LATCH, ISSUE, WAIT, REPLY} state_t;

  state_t      state;
  logic [8:0]  index, read_index;
  logic [31:0] address;
  logic        to_core, to_aux, in_range, last_word;
  logic        answer_error, answer_last, answer_more;
  logic [31:0] rdata;
  logic [1:0]  status;

  // The slot RAM reads one word ahead while an access waits, so the next word can be issued
  // two cycles after the answer, as the registered answer below needs
  assign slot_address = {request_slot, read_index[7:0]};

  assign bus_write   = reply.write;
  assign bus_address = address[19:0];
  assign bus_wdata   = slot_data;
  assign shell_start = state == ISSUE && in_range && !to_core && !to_aux;
  assign aux_start   = state == ISSUE && in_range && to_aux;
  assign core_start  = state == ISSUE && in_range && to_core;

  // Answer register. The answering devices sit across the management region, and their
  // multiplexer fed the reply status and the state directly. A word is still issued and a
  // reply still handed on in the same cycle as without the register: the next word skips
  // FETCH, and reply_valid rises in the WAIT cycle that takes the last answer.
  // The answer is sorted into error, last word and more words as it is registered,
  // because decoding done, status and last_word behind the register took up to five LUT
  // levels spread over both management pieces. last_word cannot change in WAIT before
  // the answer, so the sorted flags equal that decode.
  logic       answer_done;
  logic [1:0] answer_status;

  assign answer_done   = to_core ? core_done : to_aux ? aux_done : shell_done;
  assign answer_status = to_core ? core_status : to_aux ? aux_status : shell_status;

  always_ff @(posedge mgmt_clk)
    if (mgmt_rst) begin
      answer_error <= 1'b0;
      answer_last  <= 1'b0;
      answer_more  <= 1'b0;
      rdata        <= '0;
      status       <= REG_OK;
    end else begin
      answer_error <= state == WAIT && answer_done && answer_status != REG_OK;
      answer_last  <= state == WAIT && answer_done && answer_status == REG_OK && last_word;
      answer_more  <= state == WAIT && answer_done && answer_status == REG_OK && !last_word;
      rdata        <= to_core ? core_rdata : to_aux ? aux_rdata : shell_rdata;
      status       <= answer_status;
    end

  logic finishing;
  assign finishing = state == WAIT && (answer_error || answer_last);

  assign reply_write   = state == WAIT && (answer_last || answer_more) && !reply.write;
  assign reply_address = index[7:0];
  assign reply_data    = rdata;
  assign reply_valid   = state == REPLY || finishing;
  assign request_done  = state == REPLY && reply_sent;

  // Decode of the following word, ready before its answer ends the current one
  function automatic logic [2:0] decode(input logic [31:5] word_address);
    return {word_address[31:20] == '0,
            word_address[19:12] != '0 && word_address[19:16] != 4'h2,
            word_address[19:5] != '0 && (word_address[19:12] == '0 || word_address[19:16] == 4'h2)};
  endfunction

  // The same decode of address + 1 with the increment folded into the compares, because the
  // 32-bit carry chain ahead of them was the longest mgmt_clk path. A field changes only when
  // the carry reaches it, and then it was all ones below the field.
  function automatic logic [2:0] decode_following(input logic [31:0] a);
    logic carry5, carry12, carry16, carry20;
    logic within_range, mid_nonzero, not_two, low_nonzero;
    carry5  = &a[4:0];
    carry12 = carry5 && &a[11:5];
    carry16 = carry12 && &a[15:12];
    carry20 = carry16 && &a[19:16];
    within_range = carry20 ? &a[31:20] : a[31:20] == '0;
    mid_nonzero = carry12 ? a[19:12] != 8'hFF : a[19:12] != '0;
    not_two     = carry16 ? a[19:16] != 4'h1 : a[19:16] != 4'h2;
    low_nonzero = carry5 ? !(&a[19:5]) : a[19:5] != '0;
    return {within_range, mid_nonzero && not_two, low_nonzero && (!mid_nonzero || !not_two)};
  endfunction

  logic [31:0] following, next_address;
  logic        next_in_range, next_to_core, next_to_aux, next_last;

  assign following = address + 1'b1;

  always_ff @(posedge mgmt_clk) begin
    next_address <= following;
    {next_in_range, next_to_core, next_to_aux} <= decode_following(address);
    next_last <= index + 9'd2 == reply.count;
  end

  always_ff @(posedge mgmt_clk)
    if (mgmt_rst) begin
      state        <= IDLE;
      index        <= '0;
      read_index   <= '0;
      address      <= '0;
      to_core      <= 1'b0;
      to_aux       <= 1'b0;
      in_range     <= 1'b0;
      last_word    <= 1'b0;
      reply        <= '0;
      reply_status <= '0;
      reply_words  <= '0;
    end else begin
      case (state)
        IDLE:
          if (request_ready) begin
            state      <= FETCH;
            reply      <= request;
            index      <= '0;
            read_index <= '0;
            address    <= request.address;
          end

        // First word only: slot RAM read for the write data, with the word decoded meanwhile
        FETCH: begin
          state     <= LATCH;
          last_word <= index + 1'b1 == reply.count;
          {in_range, to_core, to_aux} <= decode(address[31:5]);
        end

        LATCH: state <= ISSUE;

        ISSUE: begin
          read_index <= read_index + 1'b1;
          if (!in_range) begin
            state        <= REPLY;
            reply_status <= {7'd0, index, 14'd0, REG_BADADDR};
            reply_words  <= index;
          end else begin
            state <= WAIT;
          end
        end

        WAIT:
          if (answer_error) begin
            state        <= REPLY;
            reply_status <= {7'd0, index, 14'd0, status};
            reply_words  <= index;
          end else if (answer_last) begin
            state        <= REPLY;
            reply_status <= '0;
            reply_words  <= reply.count;
          end else if (answer_more) begin
            state     <= LATCH;
            index     <= index + 1'b1;
            address   <= next_address;
            last_word <= next_last;
            in_range  <= next_in_range;
            to_core   <= next_to_core;
            to_aux    <= next_to_aux;
          end

        REPLY:
          if (reply_sent) state <= IDLE;

        default: state <= IDLE;
      endcase
    end

endmodule
