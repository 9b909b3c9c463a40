// SPI set-up port: one word, most significant bit first, SPI mode 0
module setup_port #(
  parameter int HALF_PERIOD = 4,
  parameter int WORD_BITS = 24
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 start,
  input  logic [WORD_BITS-1:0] word,
  output logic                 busy,
  output logic                 spi_csn,
  output logic                 spi_sclk,
  output logic                 spi_mosi
);

  localparam int HALF_BITS = $clog2(HALF_PERIOD + 1);
  localparam int COUNT_BITS = $clog2(2 * WORD_BITS + 3);

  logic [WORD_BITS-1:0]  shift;
  logic [HALF_BITS-1:0]  wait_count;
  logic [COUNT_BITS-1:0] half_periods;

  assign busy     = !spi_csn || half_periods != 0;
  assign spi_mosi = shift[WORD_BITS-1];

  // Half periods: one with CS# low before the first rising SCLK, two a bit, one with CS#
  // high after the word, so the device sees its CS# setup and hold times
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift        <= '0;
      wait_count   <= '0;
      half_periods <= '0;
      spi_csn      <= 1'b1;
      spi_sclk     <= 1'b0;
    end else if (half_periods == 0) begin
      if (start) begin
        shift        <= word;
        spi_csn      <= 1'b0;
        wait_count   <= HALF_BITS'(HALF_PERIOD - 1);
        half_periods <= COUNT_BITS'(2 * WORD_BITS + 2);
      end
    end else if (wait_count != 0) begin
      wait_count <= wait_count - 1'b1;
    end else begin
      wait_count   <= HALF_BITS'(HALF_PERIOD - 1);
      half_periods <= half_periods - 1'b1;
      if (half_periods > COUNT_BITS'(2)) begin
        spi_sclk <= !spi_sclk;
        if (spi_sclk) shift <= {shift[WORD_BITS-2:0], 1'b0};
      end else if (half_periods == COUNT_BITS'(2)) begin
        spi_csn <= 1'b1;
      end
    end
  end

endmodule
