// Write-token port of the SDRAM controller
//
// The port pops tokens from its crossing FIFO and keeps the DATA words in a
// staging SRAM, so a burst is offered to the scheduler only once every word
// of it is at hand. A START or END token is held in a register and stops the
// intake, which closes the run of words before it. The held token is acted on
// once every word before it has been granted, and an END is reported only
// after the bursts that carry those words have been written. A flush drops the
// staged words and a held START once the port's granted bursts are done, but
// a held END closes a complete frame and is finished as usual.
module sdram_write_port #(
  parameter int STAGING_BITS = 7,
  parameter int BURST_WORDS = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        flush,

  input  logic        write_valid,
  input  logic [65:0] write_token,
  output logic        write_pop,
  output logic        write_done,
  output logic [63:0] write_done_data,

  output logic        request,
  output logic        end_held,
  output logic [20:0] request_address,
  output logic [6:0]  request_length,
  input  logic        grant,
  input  logic        data_read,
  output logic [63:0] data,
  input  logic        burst_written
);

  localparam int DEPTH = 1 << STAGING_BITS;
  localparam logic [1:0] KIND_DATA = 2'b00;
  localparam logic [1:0] KIND_START = 2'b01;
  localparam logic [1:0] KIND_END = 2'b10;

  logic [STAGING_BITS:0] write_pointer;
  logic [STAGING_BITS:0] read_pointer;
  logic [STAGING_BITS:0] available;
  logic                  intake_open;
  logic                  control_valid;
  logic [1:0]            control_kind;
  logic [63:0]           control_data;
  logic [20:0]           next_address;
  logic [2:0]            bursts_in_flight;
  logic                  grant_pending;
  logic [STAGING_BITS:0] granted_length;

  logic                  push;
  logic                  take_control;
  logic                  control_release;
  logic                  control_valid_next;
  logic [STAGING_BITS:0] occupancy;
  logic [9:0]            row_room;
  logic [6:0]            wanted;
  logic                  address_moved;
  logic                  flushing;
  logic                  flushed;
  logic                  dropping;
  logic                  quiet;
  logic                  realign;
  logic                  was_dropping;
  logic                  available_zero;
  logic                  bursts_idle;

  // Flush. A granted burst still reads its words from the staging memory, so
  // we move the read pointer past the dropped words only once no burst of
  // this port is granted or in flight. No grant can come while we were
  // already dropping in the cycle before, because the request register was
  // cleared then, which keeps the grant out of the realign decision.
  assign flushed = flush || flushing;
  assign dropping = flushed && !(control_valid && control_kind == KIND_END);
  assign quiet = bursts_idle && !grant_pending && was_dropping;
  assign realign = dropping && quiet;

  // Intake
  assign write_pop = write_valid && intake_open;
  assign push = write_pop && write_token[65:64] == KIND_DATA;
  assign take_control = write_pop && write_token[65:64] != KIND_DATA;

  // A held token goes once all words before it are granted. An END also waits
  // for their bursts, and no grant can come in the same cycle because the
  // request register was cleared when available last fell to zero. The two
  // zero tests come from registers a cycle behind their counts. That is safe
  // because no word is pushed while a token is held, and a grant shows in
  // grant_pending for as long as the tests lag it.
  assign control_release = !dropping && control_valid && available_zero && !grant_pending &&
                           (control_kind != KIND_END || bursts_idle);
  assign control_valid_next = !dropping && ((control_valid && !control_release) || take_control);
  assign end_held = control_valid && control_kind == KIND_END;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      occupancy <= '0;
      intake_open <= 1'b0;
      control_valid <= 1'b0;
      control_kind <= KIND_DATA;
      flushing <= 1'b0;
    end else begin
      write_pointer <= write_pointer + (STAGING_BITS + 1)'(push);
      if (realign) read_pointer <= write_pointer + (STAGING_BITS + 1)'(push);
      else read_pointer <= read_pointer + (STAGING_BITS + 1)'(data_read);
      flushing <= flush || (flushing && !realign);

      // Decided on the occupancy of the cycle before, which may still grow by
      // two words before the decision takes effect. A released token opens
      // the intake a cycle later.
      occupancy <= write_pointer - read_pointer;
      intake_open <= enable && !flushed && !control_valid && !take_control &&
                     occupancy < (STAGING_BITS + 1)'(DEPTH - 3);
      control_valid <= control_valid_next;
      if (take_control) control_kind <= write_token[65:64];
    end
  end

  always_ff @(posedge clk) begin
    if (take_control) control_data <= write_token[63:0];
  end

  // Staging memory
  chip_sram_2p #(.WIDTH(64), .DEPTH(DEPTH)) staging (
    .clk(clk),
    .write_enable(push),
    .write_address(write_pointer[STAGING_BITS-1:0]),
    .write_data(write_token[63:0]),
    .read_enable(data_read),
    .read_address(read_pointer[STAGING_BITS-1:0]),
    .read_data(data)
  );

  // Burst offer
  assign row_room = 10'd512 - {1'b0, next_address[8:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wanted <= 7'(BURST_WORDS);
      address_moved <= 1'b0;
      available <= '0;
      grant_pending <= 1'b0;
      granted_length <= '0;
      next_address <= '0;
      bursts_in_flight <= '0;
      was_dropping <= 1'b0;
      available_zero <= 1'b1;
      bursts_idle <= 1'b1;
      request <= 1'b0;
      request_address <= '0;
      request_length <= '0;
      write_done <= 1'b0;
    end else begin
      // The grant comes late in the cycle from the controller's port choice,
      // so we take its length off available a cycle later. The stale count is
      // never acted on, because the offer is held off for two cycles after a
      // grant and a held token also waits for grant_pending to clear.
      grant_pending <= grant;
      granted_length <= (STAGING_BITS + 1)'(request_length);
      if (realign) available <= '0;
      else available <= available + (STAGING_BITS + 1)'(push)
                        - (grant_pending ? granted_length : '0);
      bursts_in_flight <= bursts_in_flight + 3'(grant) - 3'(burst_written);
      was_dropping <= dropping;
      available_zero <= available == 0;
      bursts_idle <= bursts_in_flight == 0;

      if (realign) next_address <= '0;
      else if (grant) next_address <= next_address + 21'(request_length);
      else if (control_release && control_kind == KIND_START)
        next_address <= {control_data[2:0], control_data[9:3], 11'd0};

      // The offer lags the counters by a cycle, which is safe because only a
      // grant lowers them and a grant clears the offer. The wanted length
      // lags the address by one more, so the offer is also held off for the
      // cycle after the address moves.
      wanted <= row_room >= 10'(BURST_WORDS) ? 7'(BURST_WORDS) : row_room[6:0];
      address_moved <= grant || realign || (control_release && control_kind == KIND_START);
      request <= !dropping && !grant && !address_moved &&
                 (available >= (STAGING_BITS + 1)'(wanted) || (control_valid && available != 0));
      request_address <= next_address;
      request_length <= available >= (STAGING_BITS + 1)'(wanted) ? wanted : 7'(available);

      write_done <= control_release && control_kind == KIND_END;
    end
  end

  always_ff @(posedge clk) begin
    if (control_release) write_done_data <= control_data;
  end

endmodule
