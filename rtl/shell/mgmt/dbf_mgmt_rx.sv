// Receive frame parser
//
// We check each frame on the fly as its bytes arrive: FCS, addresses, the IPv4
// header with its checksum, and the UDP request header. Write data goes straight
// into the free slot of the request RAM, and the request only becomes visible to
// the engine once the whole frame has passed, so a bad frame leaves no trace.
// Two slots let one request wait while the engine serves the other. ARP requests
// for the unit address are held until the transmitter has taken them.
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

  typedef enum logic [2:0] {HUNT, BODY, DISCARD, CHECK, DECIDE} state_t;

  state_t      state;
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
  logic        arp_fixed_ok, arp_target_ok;
  logic [47:0] arp_sender_mac;
  logic [31:0] arp_sender_ip;
  logic        ip_head_ok, ip_protocol_ok, ip_target_ok, port_ok;
  logic [15:0] ip_length, udp_length, source_port, count_field;
  logic [31:0] source_ip, start_address;
  logic [7:0]  opcode, sequence_number;
  logic [19:0] checksum_sum;
  logic [11:0] frame_length;
  logic        crc_ok, frame_error;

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
  logic [10:0] data_offset;

  assign data_offset = position - 11'd50;
  // Offsets before the data wrap to large values and fail the range test
  assign ram_write   = take && state == BODY && slot_free && data_offset[1:0] == 2'd3 && !data_offset[10];
  assign ram_address = {fill_slot, data_offset[9:2]};
  assign ram_data    = window[31:0];

  // End of frame decisions
  logic [16:0] checksum_fold;
  logic        arp_accept, request_accept;
  logic        length_ok, opcode_ok, count_ok;

  always_ff @(posedge mgmt_clk)
    if (mgmt_rst) begin
      state          <= HUNT;
      position       <= '0;
      recent         <= '0;
      crc            <= '1;
      to_unit        <= 1'b0;
      to_broadcast   <= 1'b0;
      source_mac     <= '0;
      ethertype      <= '0;
      arp_fixed_ok   <= 1'b0;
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
      crc_ok         <= 1'b0;
      frame_error    <= 1'b0;
      checksum_fold  <= '0;
      arp_accept     <= 1'b0;
      request_accept <= 1'b0;
      length_ok      <= 1'b0;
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
        HUNT:
          if (take && !byte_last) begin
            if (byte_data == 8'hD5) begin
              state        <= BODY;
              position     <= '0;
              crc          <= '1;
              checksum_sum <= '0;
              slot_free    <= !slot_full[fill_slot];
            end else if (byte_data != 8'h55) begin
              state <= DISCARD;
            end
          end

        BODY:
          if (take) begin
            recent <= window[55:0];
            crc    <= crc32_byte(crc, byte_data);
            if (position != 11'h7FF) position <= position + 1'b1;

            case (position)
              11'd5: begin
                to_unit      <= window[47:0] == UNIT_MAC;
                to_broadcast <= window[47:0] == '1;
              end
              11'd11: source_mac <= window[47:0];
              11'd13: ethertype  <= window[15:0];
              11'd21: begin
                arp_fixed_ok <= window == 64'h0001_0800_0604_0001;
                ip_head_ok   <= window[63:56] == 8'h45 && window[13:0] == '0;
                ip_length    <= window[47:32];
              end
              11'd23: ip_protocol_ok <= window[7:0] == 8'd17;
              11'd27: arp_sender_mac <= window[47:0];
              11'd29: source_ip      <= window[31:0];
              11'd31: arp_sender_ip  <= window[31:0];
              11'd33: ip_target_ok   <= window[31:0] == UNIT_IP;
              11'd35: source_port    <= window[15:0];
              11'd37: port_ok        <= window[15:0] == UNIT_PORT;
              11'd39: udp_length     <= window[15:0];
              11'd41: arp_target_ok  <= window[31:0] == UNIT_IP;
              11'd45: begin
                opcode          <= window[31:24];
                sequence_number <= window[23:16];
                count_field     <= window[15:0];
              end
              11'd49: start_address <= window[31:0];
              default: ;
            endcase

            // IPv4 header checksum, one 16-bit word per two bytes
            if (position >= 11'd15 && position <= 11'd33 && position[0])
              checksum_sum <= checksum_sum + {4'd0, window[15:0]};

            if (byte_last) begin
              state        <= CHECK;
              frame_length <= {1'b0, position} + 12'd1;
              crc_ok       <= crc32_byte(crc, byte_data) == CRC_RESIDUE;
              frame_error  <= byte_error;
            end
          end

        DISCARD:
          if (take && byte_last) state <= HUNT;

        CHECK: begin
          state         <= DECIDE;
          checksum_fold <= {1'b0, checksum_sum[15:0]} + {13'd0, checksum_sum[19:16]};
          length_ok     <= udp_length >= 16'd16 &&
                           {1'b0, ip_length} >= {1'b0, udp_length} + 17'd20 &&
                           {5'd0, frame_length} >= {1'b0, ip_length} + 17'd18 &&
                           (opcode != 8'd2 || {2'b0, udp_length} >= {count_field, 2'b00} + 18'd16);
          opcode_ok     <= opcode == 8'd1 || opcode == 8'd2;
          count_ok      <= count_field != '0 && count_field <= 16'(MAX_WORDS);
          arp_accept    <= crc_ok && !frame_error && ethertype == ETHERTYPE_ARP &&
                           (to_unit || to_broadcast) && arp_fixed_ok && arp_target_ok &&
                           frame_length >= 12'd46;
          request_accept <= crc_ok && !frame_error && ethertype == ETHERTYPE_IPV4 && to_unit &&
                            ip_head_ok && ip_protocol_ok && ip_target_ok && port_ok && slot_free;
        end

        DECIDE: begin
          state <= HUNT;
          if (arp_accept && !arp_pending) begin
            arp_pending <= 1'b1;
            arp_mac     <= arp_sender_mac;
            arp_ip      <= arp_sender_ip;
          end
          if (request_accept && length_ok && opcode_ok && count_ok &&
              checksum_fold[15:0] + {15'd0, checksum_fold[16]} == 16'hFFFF) begin
            slot_full[fill_slot] <= 1'b1;
            fill_slot            <= !fill_slot;
            slots[fill_slot]     <= incoming;
          end
        end

        default: state <= HUNT;
      endcase
    end

endmodule
