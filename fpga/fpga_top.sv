// Device top level: the pins of the interface document, one port a pin or LVDS pair
module fpga_top (
  input  logic        osc_clk,
  input  logic        reset_button_n,
  output logic [3:0]  led,

  input  logic        adc_dco,
  input  logic        adc_fco,
  input  logic [3:0]  adc_data,
  output logic        adc_spi_csn,
  output logic        adc_spi_sclk,
  output logic        adc_spi_mosi,
  input  logic        chirp_trigger,

  output logic        dac_clk,
  output logic [13:0] dac_data,
  output logic        dac_spi_csn,
  output logic        dac_spi_sclk,
  output logic        dac_spi_mosi,

  output logic [1:0]  sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [7:0]  sdram_dqm,
  inout  wire  [63:0] sdram_dq,

  input  logic        usb_clkout,
  inout  wire  [7:0]  usb_data,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic        usb_siwu_n
);

  echo_generator chip (.*);

endmodule
