// Receive frame parser
//
// We check each frame on the fly, from the FCS and addresses down to the IPv4
// checksum and the request header. Write data goes straight into the free one of
// two request slots, which only becomes visible to the engine once the whole frame
// has passed, so a bad frame leaves no trace. ARP requests for the unit address
// wait here until the transmitter has taken them.
module dbf_mgmt_rx
  import dbf_mgmt_pkg::*;
(
  input  logic        mgmt_clk,
  input  logic        mgmt_rst,

  input  logic        byte_valid,
  input  logic [7:0]  byte_data,
  input  logic        byte_last,
  input  logic        byte_error,
  output logic        byte_ready,

  output logic        arp_pending,
  output logic [47:0] arp_mac,
  output logic [31:0] arp_ip,
  input  logic        arp_taken,

  output logic        ram_write,
  output logic [8:0]  ram_address,
  output logic [31:0] ram_data,

  output logic        request_ready,
  output request_t    request,
  output logic        request_slot,
  input  logic        request_done
);

  typedef enum logic [2:0] {HUNT, BODY, DISCARD, CHECK, VERDICT, DECIDE} state_t;

  // Header fields, each named in the cycle before its last byte arrives
  typedef enum logic [3:0] {
    NO_FIELD, DESTINATION, SOURCE, TYPE, HEADER, PROTOCOL, ARP_SENDER_MAC, SOURCE_IP,
    ARP_SENDER_IP, TARGET_IP, SOURCE_PORT, TARGET_PORT, UDP_LENGTH, ARP_TARGET, REQUEST, ADDRESS
  } field_t;

  // Field and checksum flag of the byte after the one at position, decoded a byte early
  // into field_ahead and checksum_ahead, so that no decode lies between position and field
  function automatic field_t field_after_next(input logic [10:0] position);
    case (position)
      11'd3:   return DESTINATION;
      11'd9:   return SOURCE;
      11'd11:  return TYPE;
      11'd19:  return HEADER;
      11'd21:  return PROTOCOL;
      11'd25:  return ARP_SENDER_MAC;
      11'd27:  return SOURCE_IP;
      11'd29:  return ARP_SENDER_IP;
      11'd31:  return TARGET_IP;
      11'd33:  return SOURCE_PORT;
      11'd35:  return TARGET_PORT;
      11'd37:  return UDP_LENGTH;
      11'd39:  return ARP_TARGET;
      11'd43:  return REQUEST;
      11'd47:  return ADDRESS;
      default: return NO_FIELD;
    endcase
  endfunction

  // IPv4 header words end on the odd positions from 15 to 33
  function automatic logic checksum_after_next(input logic [10:0] position);
    return position[10:5] == '0 && position[0] && position[4:0] >= 5'd13;
  endfunction

  state_t      state;
  field_t      field, field_ahead;
  logic        checksum_word, checksum_ahead, oversize;
  logic [10:0] position;
  logic [55:0] recent;
  logic [63:0] window;
  logic [31:0] crc;
  logic        take;

  assign byte_ready = state == HUNT || state == BODY || state == DISCARD;
  assign take       = byte_valid && byte_ready;
  assign window     = {recent[55:0], byte_data};

  // Fields and checks gathered along the frame
  logic        to_unit, to_broadcast;
  logic [47:0] source_mac;
  logic [15:0] ethertype;
  logic        arp_fixed_ok, arp_target_ok, arp_prefix;
  logic [47:0] arp_sender_mac;
  logic [31:0] arp_sender_ip;
  logic        ip_head_ok, ip_protocol_ok, ip_target_ok, port_ok;
  logic [15:0] ip_length, udp_length, source_port, count_field;
  logic [31:0] source_ip, start_address;
  logic [7:0]  opcode, sequence_number;
  logic [19:0] checksum_sum;
  logic [11:0] frame_length;
  logic        crc_ok, frame_error;

  // The CRC register holds the whole frame, FCS included, once we are past the last byte
  assign crc_ok = crc == CRC_RESIDUE;

  // Request slots
  logic [1:0]     slot_full;
  logic           fill_slot, serve_slot, slot_free;
  request_t [1:0] slots;

  request_t incoming;

  assign incoming = {opcode == 8'd2, sequence_number, count_field[8:0], start_address,
                     source_mac, source_ip, source_port};

  assign request_ready = slot_full[serve_slot];
  assign request       = slots[serve_slot];
  assign request_slot  = serve_slot;

  // Write data words of the frame
  // The offset runs 50 behind the position, so before the data it has wrapped to a
  // large value and fails the range test
  logic [10:0] data_offset;

  assign ram_write   = take && state == BODY && slot_free && data_offset[1:0] == 2'd3 && !data_offset[10];
  assign ram_address = {fill_slot, data_offset[9:2]};
  assign ram_data    = window[31:0];

  // End of frame decisions
  logic [16:0] checksum_fold;
  logic        arp_accept, request_accept, request_commit;
  logic        opcode_ok, count_ok;
  logic [16:0] ip_needed, frame_needed;
  logic [17:0] udp_needed;

  always_ff @(posedge mgmt_clk)
    if (mgmt_rst) begin
      state          <= HUNT;
      position       <= '0;
      field          <= NO_FIELD;
      checksum_word  <= 1'b0;
      field_ahead    <= NO_FIELD;
      checksum_ahead <= 1'b0;
      oversize       <= 1'b0;
      data_offset    <= '0;
      recent         <= '0;
      crc            <= '1;
      to_unit        <= 1'b0;
      to_broadcast   <= 1'b0;
      source_mac     <= '0;
      ethertype      <= '0;
      arp_fixed_ok   <= 1'b0;
      arp_prefix     <= 1'b0;
      arp_target_ok  <= 1'b0;
      arp_sender_mac <= '0;
      arp_sender_ip  <= '0;
      ip_head_ok     <= 1'b0;
      ip_protocol_ok <= 1'b0;
      ip_target_ok   <= 1'b0;
      port_ok        <= 1'b0;
      ip_length      <= '0;
      udp_length     <= '0;
      source_port    <= '0;
      count_field    <= '0;
      source_ip      <= '0;
      start_address  <= '0;
      opcode         <= '0;
      sequence_number <= '0;
      checksum_sum   <= '0;
      frame_length   <= '0;
      frame_error    <= 1'b0;
      checksum_fold  <= '0;
      arp_accept     <= 1'b0;
      request_accept <= 1'b0;
      request_commit <= 1'b0;
      ip_needed      <= '0;
      frame_needed   <= '0;
      udp_needed     <= '0;
      opcode_ok      <= 1'b0;
      count_ok       <= 1'b0;
      slot_free      <= 1'b0;
      slot_full      <= '0;
      fill_slot      <= 1'b0;
      serve_slot     <= 1'b0;
      slots          <= '0;
      arp_pending    <= 1'b0;
      arp_mac        <= '0;
      arp_ip         <= '0;
    end else begin
      if (arp_taken) arp_pending <= 1'b0;

      if (request_done) begin
        slot_full[serve_slot] <= 1'b0;
        serve_slot            <= !serve_slot;
      end

      case (state)
        // Preamble and start of frame delimiter
        // Frame counters are held at their start values for as long as we hunt, which
        // keeps the delimiter compare out of their enables
        HUNT: begin
          position      <= '0;
          field          <= NO_FIELD;
          field_ahead    <= NO_FIELD;
          checksum_word  <= 1'b0;
          checksum_ahead <= 1'b0;
          oversize      <= 1'b0;
          data_offset   <= 11'h7CE;
          crc           <= '1;
          checksum_sum  <= '0;
          slot_free     <= !slot_full[fill_slot];
          if (take && !byte_last) begin
            if (byte_data == 8'hD5)      state <= BODY;
            else if (byte_data != 8'h55) state <= DISCARD;
          end
        end

        BODY:
          if (take) begin
            recent <= window[55:0];
            crc    <= crc32_byte(crc, byte_data);

            // The first seven bytes of the fixed ARP fields, compared one byte early
            arp_prefix <= window[55:0] == 56'h0001_0800_0604_00;
            position      <= position + 1'b1;
            field          <= field_ahead;
            field_ahead    <= field_after_next(position);
            checksum_word  <= checksum_ahead;
            checksum_ahead <= checksum_after_next(position);
            data_offset   <= data_offset + 1'b1;
            if (position == 11'd1599) oversize <= 1'b1;

            case (field)
              DESTINATION: begin
                to_unit      <= window[47:0] == UNIT_MAC;
                to_broadcast <= window[47:0] == '1;
              end
              SOURCE: source_mac <= window[47:0];
              TYPE:   ethertype  <= window[15:0];
              HEADER: begin
                arp_fixed_ok <= arp_prefix && byte_data == 8'h01;
                ip_head_ok   <= window[63:56] == 8'h45 && window[13:0] == '0;
                ip_length    <= window[47:32];
              end
              PROTOCOL:       ip_protocol_ok <= window[7:0] == 8'd17;
              ARP_SENDER_MAC: arp_sender_mac <= window[47:0];
              SOURCE_IP:      source_ip      <= window[31:0];
              ARP_SENDER_IP:  arp_sender_ip  <= window[31:0];
              TARGET_IP:      ip_target_ok   <= window[31:0] == UNIT_IP;
              SOURCE_PORT:    source_port    <= window[15:0];
              TARGET_PORT:    port_ok        <= window[15:0] == UNIT_PORT;
              UDP_LENGTH:     udp_length     <= window[15:0];
              ARP_TARGET:     arp_target_ok  <= window[31:0] == UNIT_IP;
              REQUEST: begin
                opcode          <= window[31:24];
                sequence_number <= window[23:16];
                count_field     <= window[15:0];
              end
              ADDRESS: start_address <= window[31:0];
              default: ;
            endcase

            // IPv4 header checksum, one 16-bit word per two bytes
            if (checksum_word)
              checksum_sum <= checksum_sum + {4'd0, window[15:0]};

            if (byte_last) begin
              state        <= CHECK;
              frame_length <= {1'b0, position} + 12'd1;
              frame_error  <= byte_error;
            end
          end

        DISCARD:
          if (take && byte_last) state <= HUNT;

        CHECK: begin
          state         <= VERDICT;
          checksum_fold <= {1'b0, checksum_sum[15:0]} + {13'd0, checksum_sum[19:16]};
          ip_needed     <= {1'b0, udp_length} + 17'd20;
          frame_needed  <= {1'b0, ip_length} + 17'd18;
          udp_needed    <= {count_field, 2'b00} + 18'd16;
          opcode_ok     <= opcode == 8'd1 || opcode == 8'd2;
          count_ok      <= count_field != '0 && count_field <= 16'(MAX_WORDS);
          arp_accept    <= crc_ok && !frame_error && !oversize && ethertype == ETHERTYPE_ARP &&
                           (to_unit || to_broadcast) && arp_fixed_ok && arp_target_ok &&
                           frame_length >= 12'd46;
          request_accept <= crc_ok && !frame_error && !oversize && ethertype == ETHERTYPE_IPV4 && to_unit &&
                            ip_head_ok && ip_protocol_ok && ip_target_ok && port_ok && slot_free;
        end

        // The checksum is good when its folded sum is 0xFFFF, or 0x1FFFE before the end carry
        VERDICT: begin
          state          <= DECIDE;
          request_commit <= request_accept && opcode_ok && count_ok &&
                            (checksum_fold == 17'h0FFFF || checksum_fold == 17'h1FFFE) &&
                            udp_length >= 16'd16 && {1'b0, ip_length} >= ip_needed &&
                            {5'd0, frame_length} >= frame_needed &&
                            (opcode != 8'd2 || {2'b0, udp_length} >= udp_needed);
        end

        DECIDE: begin
          state <= HUNT;
          if (arp_accept && !arp_pending) begin
            arp_pending <= 1'b1;
            arp_mac     <= arp_sender_mac;
            arp_ip      <= arp_sender_ip;
          end
          if (request_commit) begin
            slot_full[fill_slot] <= 1'b1;
            fill_slot            <= !fill_slot;
            slots[fill_slot]     <= incoming;
          end
        end

        default: state <= HUNT;
      endcase
    end

endmodule
