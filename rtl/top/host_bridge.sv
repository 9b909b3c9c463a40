// USB FIFO bridge in the usb domain.
// We run the FIFO chip's synchronous 245 mode through registered pads, so a strobe reaches the
// chip one edge after we decide it and we see its outcome one edge later. Reads stream at one
// byte per edge, with RD# held low while the bytes still due and our free room cover every
// pulse in flight, and block words enter the command crossing whole. Writes go out on every
// other edge, because with two in flight a byte refused at one edge could be overtaken by the
// next byte at the following one.
module host_bridge (
  input  logic        clk,
  input  logic        rst_n,

  inout  wire  [7:0]  usb_data,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic        usb_siwu_n,

  // {kind[1:0], address[23:0], data[31:0]}, kind 01 write and 10 read
  output logic        command_valid,
  output logic [57:0] command_data,
  input  logic        command_ready,

  // {status[7:0], data[31:0]}
  input  logic        response_valid,
  input  logic [39:0] response_data,
  output logic        response_pop
);

  localparam logic [7:0] OPCODE_WRITE = 8'h01, OPCODE_READ = 8'h02, OPCODE_BLOCK = 8'h03;
  localparam logic [7:0] STATUS_UNKNOWN_OPCODE = 8'h01, STATUS_OUT_OF_RANGE = 8'h05;
  localparam logic [1:0] KIND_WRITE = 2'b01, KIND_READ = 2'b10;
  localparam logic [17:0] COMMAND_BYTES = 18'd8;

  // Pads
  logic [7:0] data_in, data_out;
  logic       data_drive;
  logic [1:0] flags;
  logic       rd_n, wr_n, oe_n, siwu_n;

  chip_pad_bidir #(.WIDTH(8)) data_pad (
    .clk(clk), .rst_n(rst_n), .d(data_out), .output_enable(data_drive), .q(data_in), .pad(usb_data)
  );

  chip_pad_input #(.WIDTH(2)) flag_pad (
    .clk(clk), .q(flags), .pad({usb_txe_n, usb_rxf_n})
  );

  chip_pad_output #(.WIDTH(4), .RESET_VALUE(4'hF)) strobe_pad (
    .clk(clk), .rst_n(rst_n), .d({siwu_n, oe_n, wr_n, rd_n}),
    .pad({usb_siwu_n, usb_oe_n, usb_wr_n, usb_rd_n})
  );

  logic rxf_n_seen, txe_n_seen;
  assign {txe_n_seen, rxf_n_seen} = flags;

  // Command sequencing
  typedef enum logic [2:0] {
    RECEIVE_COMMAND, ISSUE, AWAIT_RESPONSE, RECEIVE_BLOCK, AWAIT_BLOCK, SEND
  } state_t;

  state_t      state;
  logic [63:0] received;
  logic [17:0] bytes_due;
  logic [1:0]  word_bytes;
  logic [31:0] block_word;
  logic        block_word_valid;
  logic [23:0] address;
  logic [15:0] words_to_send, responses_due;
  logic [7:0]  block_status;
  logic [39:0] reply;
  logic [2:0]  reply_bytes;

  // Strobes in flight: [0] on the pin, [1] judged now
  logic [1:0] read_pulse, write_pulse;
  logic       oe_on_pin, drive_on_pin;
  logic       byte_arrived, byte_taken, byte_refused;
  logic [6:0] jitter;
  logic [1:0] reads_in_flight;
  logic [3:0] bytes_held;
  logic       read_wanted, read_room;

  logic receiving, sending, in_block;
  assign receiving = state == RECEIVE_COMMAND || state == RECEIVE_BLOCK;
  assign sending   = state == SEND;
  assign in_block  = state == RECEIVE_BLOCK || state == AWAIT_BLOCK;

  assign byte_arrived = read_pulse[1] && !rxf_n_seen;
  assign byte_taken   = write_pulse[1] && !txe_n_seen;
  assign byte_refused = write_pulse[1] && txe_n_seen;

  // Read credit: a pulse on the pin or about to go there counts as a byte on its way. We hold
  // at most seven bytes, three of a word being assembled and four of a word waiting for the
  // command crossing, so a full crossing stops RD# before a byte can be lost.
  assign reads_in_flight = 2'(byte_arrived) + 2'(read_pulse[0]);
  assign read_wanted     = bytes_due > 18'(reads_in_flight);
  assign bytes_held      = {1'b0, block_word_valid, word_bytes};
  assign read_room       = bytes_held + 4'(reads_in_flight) < 4'd7;

  // Pin drive: OE# stays low one cycle before the first RD#, and our drivers start one
  // cycle after OE# rises, so the chip and the bridge never drive the bus together. RD# and
  // WR# do not wait for RXF# or TXE#, since the chip ignores them while its flag is high.
  // After a refused byte we sometimes wait one more edge, so a TXE# pattern that repeats in
  // step with our pulses cannot hold an answer back forever.
  always_comb begin
    oe_n       = !(receiving && !drive_on_pin);
    rd_n       = !(receiving && oe_on_pin && read_wanted && read_room);
    data_drive = sending && !oe_on_pin;
    wr_n       = !(sending && drive_on_pin && !write_pulse[0] && !(byte_refused && jitter[0]) &&
                   reply_bytes != 3'(byte_taken));
    data_out   = byte_taken ? reply[31:24] : reply[39:32];
  end

  assign command_valid = state == ISSUE || block_word_valid;
  assign command_data  = block_word_valid
                         ? {KIND_WRITE, address, block_word}
                         : {received[63:56] == OPCODE_WRITE ? KIND_WRITE : KIND_READ,
                            received[55:32], received[31:0]};

  // A usb reset can leave one answer pending in the register file, and it enters the crossing
  // after the reset. We drop any response that arrives while no command is outstanding.
  assign response_pop  = response_valid && (state == AWAIT_RESPONSE || in_block ||
                                            state == RECEIVE_COMMAND);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= RECEIVE_COMMAND;
      received         <= '0;
      bytes_due        <= COMMAND_BYTES;
      word_bytes       <= '0;
      block_word       <= '0;
      block_word_valid <= 1'b0;
      address          <= '0;
      words_to_send    <= '0;
      responses_due    <= '0;
      block_status     <= '0;
      reply            <= '0;
      reply_bytes      <= '0;
      read_pulse       <= '0;
      write_pulse      <= '0;
      oe_on_pin        <= 1'b0;
      drive_on_pin     <= 1'b0;
      siwu_n           <= 1'b1;
      jitter           <= 7'h01;
    end else begin
      read_pulse   <= {read_pulse[0], !rd_n};
      write_pulse  <= {write_pulse[0], !wr_n};
      oe_on_pin    <= !oe_n;
      drive_on_pin <= data_drive;
      siwu_n       <= 1'b1;
      jitter       <= {jitter[5:0], jitter[6] ^ jitter[5]};

      if (byte_arrived) begin
        received  <= {received[55:0], data_in};
        bytes_due <= bytes_due - 1'b1;
      end

      if (response_pop && in_block) begin
        responses_due <= responses_due - 1'b1;
        if (block_status == 8'h00) block_status <= response_data[39:32];
      end

      // Block words into the crossing
      if (block_word_valid && command_ready) begin
        block_word_valid <= 1'b0;
        address          <= address + 1'b1;
        words_to_send    <= words_to_send - 1'b1;
        if (words_to_send == 16'd1) state <= AWAIT_BLOCK;
      end

      if (state == RECEIVE_BLOCK && byte_arrived) begin
        word_bytes <= word_bytes + 1'b1;
        if (word_bytes == 2'd3) begin
          block_word       <= {received[23:0], data_in};
          block_word_valid <= 1'b1;
        end
      end

      case (state)
        RECEIVE_COMMAND:
          if (byte_arrived && bytes_due == 18'd1) begin
            case (received[55:48])
              OPCODE_WRITE, OPCODE_READ: state <= ISSUE;
              OPCODE_BLOCK: begin
                address       <= received[47:24];
                words_to_send <= received[23:8];
                responses_due <= received[23:8];
                bytes_due     <= {received[23:8], 2'b00};
                word_bytes    <= '0;
                block_status  <= 8'h00;
                if (received[23:8] == 16'd0) begin
                  reply       <= {STATUS_OUT_OF_RANGE, 32'd0};
                  reply_bytes <= 3'd1;
                  state       <= SEND;
                end else begin
                  state <= RECEIVE_BLOCK;
                end
              end
              default: begin
                reply       <= {STATUS_UNKNOWN_OPCODE, 32'd0};
                reply_bytes <= 3'd1;
                state       <= SEND;
              end
            endcase
          end

        RECEIVE_BLOCK: ;

        ISSUE:
          if (command_ready) state <= AWAIT_RESPONSE;

        AWAIT_RESPONSE:
          if (response_valid) begin
            reply       <= response_data;
            reply_bytes <= received[63:56] == OPCODE_READ ? 3'd5 : 3'd1;
            state       <= SEND;
          end

        AWAIT_BLOCK:
          if (responses_due == 16'd0) begin
            reply       <= {block_status, 32'd0};
            reply_bytes <= 3'd1;
            state       <= SEND;
          end

        SEND:
          if (byte_taken) begin
            reply       <= {reply[31:0], 8'h00};
            reply_bytes <= reply_bytes - 1'b1;
            if (reply_bytes == 3'd1) begin
              siwu_n    <= 1'b0;
              bytes_due <= COMMAND_BYTES;
              state     <= RECEIVE_COMMAND;
            end
          end

        default: state <= RECEIVE_COMMAND;
      endcase
    end
  end

endmodule
