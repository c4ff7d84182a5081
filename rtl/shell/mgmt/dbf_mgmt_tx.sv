// Transmit frame builder
//
// A reply frame is built from a 60-byte header register that is loaded once and
// shifted out a byte per cycle, followed for reads by the data words from the
// reply RAM. Short frames are padded to the Ethernet minimum by the zeros that
// follow the header. ARP replies go ahead of register replies.
module dbf_mgmt_tx
  import dbf_mgmt_pkg::*;
(
  input  logic        mgmt_clk,
  input  logic        mgmt_rst,

  input  logic        arp_pending,
  input  logic [47:0] arp_mac,
  input  logic [31:0] arp_ip,
  output logic        arp_taken,

  input  logic        reply_valid,
  input  request_t    reply,
  input  logic [31:0] reply_status,
  input  logic [8:0]  reply_words,
  output logic        reply_sent,

  output logic [7:0]  ram_address,
  input  logic [31:0] ram_data,

  output logic        tx_enable,
  output logic [7:0]  tx_byte
);

  localparam int HEADER_BYTES = 60;
  localparam int REPLY_HEADER_BYTES = 54;
  localparam int GAP_BYTES = 12;

  // Constant part of the IPv4 header sum (version, flags with DF, TTL and protocol, source)
  localparam logic [19:0] IP_SUM_BASE = 20'h4500 + 20'h4000 + 20'h4011 +
                                        {4'd0, UNIT_IP[31:16]} + {4'd0, UNIT_IP[15:0]};

  typedef enum logic [1:0] {QUIET, LEAD, DATA, CHECK} kind_t;

  typedef enum logic [3:0] {
    IDLE, LENGTH, SUM, TOTAL, FOLD, FINISH, LOAD, PREAMBLE, BODY, CHECKSUM, GAP
  } state_t;

  state_t                    state;
  logic                      sending_reply, reading;
  logic [HEADER_BYTES*8-1:0] header;
  logic [10:0]               body_index, body_last;
  logic [3:0]                count;
  logic [31:0]               crc;
  kind_t                     stage_kind;
  logic [7:0]                stage_byte;
  logic [15:0]               ip_identification;
  logic [19:0]               ip_sum, ip_sum_fixed, ip_sum_address;
  logic [16:0]               ip_fold;
  logic [15:0]               ip_length, udp_length, ip_checksum;

  // Read data words
  logic        in_data, word_live;
  logic [1:0]  word_byte;
  logic [8:0]  word_index, live_words;
  logic [31:0] word_shift, word_current;
  logic [10:0] data_bytes_left;
  logic [7:0]  body_byte;

  assign reading = !reply.write;

  assign ram_address  = word_index[7:0];
  assign word_current = word_byte != 2'd0 ? word_shift :
                        word_live ? ram_data : '0;
  assign body_byte    = in_data ? word_current[31:24] : header[HEADER_BYTES*8-1 -: 8];

  always_ff @(posedge mgmt_clk)
    if (mgmt_rst) begin
      state             <= IDLE;
      sending_reply     <= 1'b0;
      header            <= '0;
      body_index        <= '0;
      body_last         <= '0;
      count             <= '0;
      stage_kind        <= QUIET;
      stage_byte        <= '0;
      ip_identification <= '0;
      ip_sum            <= '0;
      ip_sum_fixed      <= '0;
      ip_sum_address    <= '0;
      ip_fold           <= '0;
      ip_length         <= '0;
      udp_length        <= '0;
      ip_checksum       <= '0;
      in_data           <= 1'b0;
      word_byte         <= '0;
      word_index        <= '0;
      live_words        <= '0;
      word_live         <= 1'b0;
      word_shift        <= '0;
      data_bytes_left   <= '0;
      arp_taken         <= 1'b0;
      reply_sent        <= 1'b0;
    end else begin
      arp_taken  <= 1'b0;
      reply_sent <= 1'b0;

      case (state)
        IDLE: begin
          stage_kind <= QUIET;
          count      <= '0;
          body_index <= '0;
          word_index <= '0;
          word_byte  <= '0;
          in_data    <= 1'b0;
          if (arp_pending) begin
            state         <= PREAMBLE;
            sending_reply <= 1'b0;
            arp_taken     <= 1'b1;
            body_last     <= 11'(HEADER_BYTES - 1);
            header        <= {arp_mac, UNIT_MAC, ETHERTYPE_ARP, 64'h0001_0800_0604_0002,
                              UNIT_MAC, UNIT_IP, arp_mac, arp_ip, 144'd0};
          end else if (reply_valid && !reply_sent) begin
            state         <= LENGTH;
            sending_reply <= 1'b1;
          end
        end

        // Lengths, then the IPv4 header checksum, one adder per cycle
        LENGTH: begin
          state           <= SUM;
          ip_length       <= reading ? 16'd40 + {5'd0, reply.count, 2'b00} : 16'd40;
          udp_length      <= reading ? 16'd20 + {5'd0, reply.count, 2'b00} : 16'd20;
          data_bytes_left <= reading ? {reply.count, 2'b00} : '0;
          live_words      <= reply_words;
          word_live       <= reply_words != '0;
          body_last       <= reading && reply.count > 9'd1 ?
                             11'(REPLY_HEADER_BYTES - 1) + {reply.count, 2'b00} : 11'(HEADER_BYTES - 1);
        end

        SUM: begin
          state          <= TOTAL;
          ip_sum_fixed   <= IP_SUM_BASE + {4'd0, ip_length} + {4'd0, ip_identification};
          ip_sum_address <= {4'd0, reply.ip[31:16]} + {4'd0, reply.ip[15:0]};
        end

        TOTAL: begin
          state  <= FOLD;
          ip_sum <= ip_sum_fixed + ip_sum_address;
        end

        FOLD: begin
          state   <= FINISH;
          ip_fold <= {1'b0, ip_sum[15:0]} + {13'd0, ip_sum[19:16]};
        end

        FINISH: begin
          state       <= LOAD;
          ip_checksum <= ~(ip_fold[15:0] + {15'd0, ip_fold[16]});
        end

        LOAD: begin
          state  <= PREAMBLE;
          header <= {reply.mac, UNIT_MAC, ETHERTYPE_IPV4,
                              16'h4500, ip_length, ip_identification, 16'h4000, 16'h4011, ip_checksum,
                              UNIT_IP, reply.ip,
                              UNIT_PORT, reply.port, udp_length, 16'd0,
                              8'h80 | (reading ? 8'd1 : 8'd2), reply.tag, 7'd0, reply.count,
                              reply.address, reply_status, 48'd0};
        end

        PREAMBLE: begin
          stage_kind <= LEAD;
          stage_byte <= count == 4'd7 ? 8'hD5 : 8'h55;
          count     <= count + 1'b1;
          if (count == 4'd7) state <= BODY;
        end

        BODY: begin
          stage_kind <= DATA;
          stage_byte <= body_byte;
          header     <= header << 8;
          body_index <= body_index + 1'b1;

          if (in_data) begin
            word_byte       <= word_byte + 1'b1;
            word_shift      <= word_current << 8;
            data_bytes_left <= data_bytes_left - 1'b1;
            if (word_byte == 2'd0) begin
              word_index <= word_index + 1'b1;
              if (live_words != '0) live_words <= live_words - 1'b1;
              word_live  <= live_words > 9'd1;
            end
            if (data_bytes_left == 11'd1) in_data <= 1'b0;
          end else if (body_index == 11'(REPLY_HEADER_BYTES - 1) && data_bytes_left != '0) begin
            in_data <= 1'b1;
          end

          if (body_index == body_last) begin
            state <= CHECKSUM;
            count <= '0;
          end
        end

        CHECKSUM: begin
          stage_kind <= CHECK;
          count      <= count + 1'b1;
          if (count == 4'd3) begin
            state <= GAP;
            count <= '0;
          end
        end

        GAP: begin
          stage_kind <= QUIET;
          count      <= count + 1'b1;
          if (count == 4'(GAP_BYTES - 1)) begin
            state <= IDLE;
            if (sending_reply) begin
              reply_sent        <= 1'b1;
              ip_identification <= ip_identification + 1'b1;
            end
          end
        end

        default: state <= IDLE;
      endcase
    end

  // Output stage with the frame check sequence
  // The CRC runs one cycle behind the state machine so that the byte select and the
  // CRC update sit in different cycles. The sequence goes out least significant byte first.
  always_ff @(posedge mgmt_clk)
    if (mgmt_rst) begin
      crc       <= '1;
      tx_enable <= 1'b0;
      tx_byte   <= '0;
    end else begin
      case (stage_kind)
        QUIET: begin
          tx_enable <= 1'b0;
          tx_byte   <= '0;
          crc       <= '1;
        end
        LEAD: begin
          tx_enable <= 1'b1;
          tx_byte   <= stage_byte;
          crc       <= '1;
        end
        DATA: begin
          tx_enable <= 1'b1;
          tx_byte   <= stage_byte;
          crc       <= crc32_byte(crc, stage_byte);
        end
        CHECK: begin
          tx_enable <= 1'b1;
          tx_byte   <= ~crc[7:0];
          crc       <= crc >> 8;
        end
      endcase
    end

endmodule
