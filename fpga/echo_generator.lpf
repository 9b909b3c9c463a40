# Echo generator on the LFE5U-85F-8BG756: pins, I/O standards and clocks

# Bank supplies. nextpnr skips BANK lines, and scripts/check_constraints.py
# holds every I/O standard in a bank to its supply.
BANK 0 VCCIO 3.3 V;
BANK 1 VCCIO 3.3 V;
BANK 2 VCCIO 2.5 V;
BANK 3 VCCIO 2.5 V;
BANK 4 VCCIO 3.3 V;
BANK 7 VCCIO 2.5 V;

# Board oscillator, reset and status LEDs (osc domain)
LOCATE COMP "osc_clk" SITE "B29";
IOBUF PORT "osc_clk" IO_TYPE=LVCMOS33;
FREQUENCY PORT "osc_clk" 25 MHZ;
LOCATE COMP "reset_button_n" SITE "E16";
IOBUF PORT "reset_button_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "led[0]" SITE "A28";
IOBUF PORT "led[0]" IO_TYPE=LVCMOS33 DRIVE=4;
LOCATE COMP "led[1]" SITE "A29";
IOBUF PORT "led[1]" IO_TYPE=LVCMOS33 DRIVE=4;
LOCATE COMP "led[2]" SITE "A30";
IOBUF PORT "led[2]" IO_TYPE=LVCMOS33 DRIVE=4;
LOCATE COMP "led[3]" SITE "A31";
IOBUF PORT "led[3]" IO_TYPE=LVCMOS33 DRIVE=4;

# ADC bit clock, frame clock and lanes (adc_edge and adc domains)
LOCATE COMP "adc_dco" SITE "N6";
IOBUF PORT "adc_dco" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "adc_dco" 210 MHZ;
LOCATE COMP "adc_fco" SITE "K6";
IOBUF PORT "adc_fco" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "adc_fco" 60 MHZ;
LOCATE COMP "adc_data[0]" SITE "K5";
IOBUF PORT "adc_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc_data[1]" SITE "H6";
IOBUF PORT "adc_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc_data[2]" SITE "L2";
IOBUF PORT "adc_data[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc_data[3]" SITE "J4";
IOBUF PORT "adc_data[3]" IO_TYPE=LVDS DIFFRESISTOR=100;

# ADC set-up port and chirp trigger
LOCATE COMP "adc_spi_csn" SITE "K2";
IOBUF PORT "adc_spi_csn" IO_TYPE=LVCMOS25;
LOCATE COMP "adc_spi_sclk" SITE "J1";
IOBUF PORT "adc_spi_sclk" IO_TYPE=LVCMOS25;
LOCATE COMP "adc_spi_mosi" SITE "K1";
IOBUF PORT "adc_spi_mosi" IO_TYPE=LVCMOS25;
LOCATE COMP "chirp_trigger" SITE "L1";
IOBUF PORT "chirp_trigger" IO_TYPE=LVCMOS25;

# DAC clock and data (dac domain)
LOCATE COMP "dac_clk" SITE "P28";
IOBUF PORT "dac_clk" IO_TYPE=LVDS;
LOCATE COMP "dac_data[0]" SITE "H31";
IOBUF PORT "dac_data[0]" IO_TYPE=LVDS;
LOCATE COMP "dac_data[1]" SITE "K31";
IOBUF PORT "dac_data[1]" IO_TYPE=LVDS;
LOCATE COMP "dac_data[2]" SITE "L31";
IOBUF PORT "dac_data[2]" IO_TYPE=LVDS;
LOCATE COMP "dac_data[3]" SITE "H27";
IOBUF PORT "dac_data[3]" IO_TYPE=LVDS;
LOCATE COMP "dac_data[4]" SITE "K27";
IOBUF PORT "dac_data[4]" IO_TYPE=LVDS;
LOCATE COMP "dac_data[5]" SITE "N30";
IOBUF PORT "dac_data[5]" IO_TYPE=LVDS;
LOCATE COMP "dac_data[6]" SITE "N27";
IOBUF PORT "dac_data[6]" IO_TYPE=LVDS;
LOCATE COMP "dac_data[7]" SITE "R27";
IOBUF PORT "dac_data[7]" IO_TYPE=LVDS;
LOCATE COMP "dac_data[8]" SITE "R29";
IOBUF PORT "dac_data[8]" IO_TYPE=LVDS;
LOCATE COMP "dac_data[9]" SITE "U29";
IOBUF PORT "dac_data[9]" IO_TYPE=LVDS;
LOCATE COMP "dac_data[10]" SITE "P31";
IOBUF PORT "dac_data[10]" IO_TYPE=LVDS;
LOCATE COMP "dac_data[11]" SITE "N32";
IOBUF PORT "dac_data[11]" IO_TYPE=LVDS;
LOCATE COMP "dac_data[12]" SITE "R32";
IOBUF PORT "dac_data[12]" IO_TYPE=LVDS;
LOCATE COMP "dac_data[13]" SITE "T32";
IOBUF PORT "dac_data[13]" IO_TYPE=LVDS;

# DAC set-up port
LOCATE COMP "dac_spi_csn" SITE "F32";
IOBUF PORT "dac_spi_csn" IO_TYPE=LVCMOS25;
LOCATE COMP "dac_spi_sclk" SITE "H32";
IOBUF PORT "dac_spi_sclk" IO_TYPE=LVCMOS25;
LOCATE COMP "dac_spi_mosi" SITE "J30";
IOBUF PORT "dac_spi_mosi" IO_TYPE=LVCMOS25;

# SDRAM data and masks on the top side (sdram domain)
LOCATE COMP "sdram_dq[0]" SITE "A2";
IOBUF PORT "sdram_dq[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[1]" SITE "A3";
IOBUF PORT "sdram_dq[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[2]" SITE "A4";
IOBUF PORT "sdram_dq[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[3]" SITE "A5";
IOBUF PORT "sdram_dq[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[4]" SITE "C7";
IOBUF PORT "sdram_dq[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[5]" SITE "B7";
IOBUF PORT "sdram_dq[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[6]" SITE "A7";
IOBUF PORT "sdram_dq[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[7]" SITE "F8";
IOBUF PORT "sdram_dq[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[8]" SITE "E8";
IOBUF PORT "sdram_dq[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[9]" SITE "D8";
IOBUF PORT "sdram_dq[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[10]" SITE "C8";
IOBUF PORT "sdram_dq[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[11]" SITE "B8";
IOBUF PORT "sdram_dq[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[12]" SITE "F9";
IOBUF PORT "sdram_dq[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[13]" SITE "D9";
IOBUF PORT "sdram_dq[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[14]" SITE "C9";
IOBUF PORT "sdram_dq[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[15]" SITE "A9";
IOBUF PORT "sdram_dq[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[16]" SITE "F10";
IOBUF PORT "sdram_dq[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[17]" SITE "E10";
IOBUF PORT "sdram_dq[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[18]" SITE "D10";
IOBUF PORT "sdram_dq[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[19]" SITE "C10";
IOBUF PORT "sdram_dq[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[20]" SITE "A10";
IOBUF PORT "sdram_dq[20]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[21]" SITE "F11";
IOBUF PORT "sdram_dq[21]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[22]" SITE "E11";
IOBUF PORT "sdram_dq[22]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[23]" SITE "D11";
IOBUF PORT "sdram_dq[23]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[24]" SITE "C11";
IOBUF PORT "sdram_dq[24]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[25]" SITE "B11";
IOBUF PORT "sdram_dq[25]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[26]" SITE "A11";
IOBUF PORT "sdram_dq[26]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[27]" SITE "F13";
IOBUF PORT "sdram_dq[27]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[28]" SITE "C13";
IOBUF PORT "sdram_dq[28]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[29]" SITE "A13";
IOBUF PORT "sdram_dq[29]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[30]" SITE "F14";
IOBUF PORT "sdram_dq[30]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[31]" SITE "E14";
IOBUF PORT "sdram_dq[31]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[32]" SITE "D14";
IOBUF PORT "sdram_dq[32]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[33]" SITE "C14";
IOBUF PORT "sdram_dq[33]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[34]" SITE "B14";
IOBUF PORT "sdram_dq[34]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[35]" SITE "A14";
IOBUF PORT "sdram_dq[35]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[36]" SITE "D15";
IOBUF PORT "sdram_dq[36]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[37]" SITE "C15";
IOBUF PORT "sdram_dq[37]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[38]" SITE "A15";
IOBUF PORT "sdram_dq[38]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[39]" SITE "F16";
IOBUF PORT "sdram_dq[39]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[40]" SITE "F20";
IOBUF PORT "sdram_dq[40]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[41]" SITE "A22";
IOBUF PORT "sdram_dq[41]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[42]" SITE "B22";
IOBUF PORT "sdram_dq[42]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[43]" SITE "C22";
IOBUF PORT "sdram_dq[43]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[44]" SITE "E22";
IOBUF PORT "sdram_dq[44]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[45]" SITE "F22";
IOBUF PORT "sdram_dq[45]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[46]" SITE "A23";
IOBUF PORT "sdram_dq[46]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[47]" SITE "B23";
IOBUF PORT "sdram_dq[47]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[48]" SITE "C23";
IOBUF PORT "sdram_dq[48]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[49]" SITE "D23";
IOBUF PORT "sdram_dq[49]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[50]" SITE "E23";
IOBUF PORT "sdram_dq[50]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[51]" SITE "F23";
IOBUF PORT "sdram_dq[51]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[52]" SITE "C24";
IOBUF PORT "sdram_dq[52]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[53]" SITE "D24";
IOBUF PORT "sdram_dq[53]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[54]" SITE "F24";
IOBUF PORT "sdram_dq[54]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[55]" SITE "A25";
IOBUF PORT "sdram_dq[55]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[56]" SITE "B25";
IOBUF PORT "sdram_dq[56]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[57]" SITE "C25";
IOBUF PORT "sdram_dq[57]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[58]" SITE "D25";
IOBUF PORT "sdram_dq[58]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[59]" SITE "E25";
IOBUF PORT "sdram_dq[59]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[60]" SITE "A26";
IOBUF PORT "sdram_dq[60]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[61]" SITE "B26";
IOBUF PORT "sdram_dq[61]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[62]" SITE "C26";
IOBUF PORT "sdram_dq[62]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[63]" SITE "D26";
IOBUF PORT "sdram_dq[63]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dqm[0]" SITE "D7";
IOBUF PORT "sdram_dqm[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dqm[1]" SITE "A8";
IOBUF PORT "sdram_dqm[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dqm[2]" SITE "B10";
IOBUF PORT "sdram_dqm[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dqm[3]" SITE "D13";
IOBUF PORT "sdram_dqm[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dqm[4]" SITE "F15";
IOBUF PORT "sdram_dqm[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dqm[5]" SITE "D22";
IOBUF PORT "sdram_dqm[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dqm[6]" SITE "A24";
IOBUF PORT "sdram_dqm[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dqm[7]" SITE "F25";
IOBUF PORT "sdram_dqm[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# SDRAM clocks, address and command on the bottom side
LOCATE COMP "sdram_clk[0]" SITE "AL30";
IOBUF PORT "sdram_clk[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_clk[1]" SITE "AK31";
IOBUF PORT "sdram_clk[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_cke" SITE "AG30";
IOBUF PORT "sdram_cke" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_cs_n" SITE "AK29";
IOBUF PORT "sdram_cs_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_ras_n" SITE "AK30";
IOBUF PORT "sdram_ras_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_cas_n" SITE "AH32";
IOBUF PORT "sdram_cas_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_we_n" SITE "AG32";
IOBUF PORT "sdram_we_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_ba[0]" SITE "AH28";
IOBUF PORT "sdram_ba[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_ba[1]" SITE "AH30";
IOBUF PORT "sdram_ba[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[0]" SITE "AM28";
IOBUF PORT "sdram_a[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[1]" SITE "AM29";
IOBUF PORT "sdram_a[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[2]" SITE "AL28";
IOBUF PORT "sdram_a[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[3]" SITE "AK28";
IOBUF PORT "sdram_a[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[4]" SITE "AK32";
IOBUF PORT "sdram_a[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[5]" SITE "AJ32";
IOBUF PORT "sdram_a[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[6]" SITE "AM30";
IOBUF PORT "sdram_a[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[7]" SITE "AJ31";
IOBUF PORT "sdram_a[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[8]" SITE "AM31";
IOBUF PORT "sdram_a[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[9]" SITE "AL32";
IOBUF PORT "sdram_a[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[10]" SITE "AG28";
IOBUF PORT "sdram_a[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[11]" SITE "AG29";
IOBUF PORT "sdram_a[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[12]" SITE "AJ28";
IOBUF PORT "sdram_a[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# USB FIFO (usb domain)
LOCATE COMP "usb_clkout" SITE "A18";
IOBUF PORT "usb_clkout" IO_TYPE=LVCMOS33;
FREQUENCY PORT "usb_clkout" 60 MHZ;
LOCATE COMP "usb_data[0]" SITE "E17";
IOBUF PORT "usb_data[0]" IO_TYPE=LVCMOS33 DRIVE=8;
LOCATE COMP "usb_data[1]" SITE "F17";
IOBUF PORT "usb_data[1]" IO_TYPE=LVCMOS33 DRIVE=8;
LOCATE COMP "usb_data[2]" SITE "C18";
IOBUF PORT "usb_data[2]" IO_TYPE=LVCMOS33 DRIVE=8;
LOCATE COMP "usb_data[3]" SITE "D18";
IOBUF PORT "usb_data[3]" IO_TYPE=LVCMOS33 DRIVE=8;
LOCATE COMP "usb_data[4]" SITE "F18";
IOBUF PORT "usb_data[4]" IO_TYPE=LVCMOS33 DRIVE=8;
LOCATE COMP "usb_data[5]" SITE "A19";
IOBUF PORT "usb_data[5]" IO_TYPE=LVCMOS33 DRIVE=8;
LOCATE COMP "usb_data[6]" SITE "B19";
IOBUF PORT "usb_data[6]" IO_TYPE=LVCMOS33 DRIVE=8;
LOCATE COMP "usb_data[7]" SITE "C19";
IOBUF PORT "usb_data[7]" IO_TYPE=LVCMOS33 DRIVE=8;
LOCATE COMP "usb_rxf_n" SITE "D19";
IOBUF PORT "usb_rxf_n" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_txe_n" SITE "E19";
IOBUF PORT "usb_txe_n" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_rd_n" SITE "F19";
IOBUF PORT "usb_rd_n" IO_TYPE=LVCMOS33 DRIVE=8;
LOCATE COMP "usb_wr_n" SITE "A20";
IOBUF PORT "usb_wr_n" IO_TYPE=LVCMOS33 DRIVE=8;
LOCATE COMP "usb_oe_n" SITE "C20";
IOBUF PORT "usb_oe_n" IO_TYPE=LVCMOS33 DRIVE=8;
LOCATE COMP "usb_siwu_n" SITE "D20";
IOBUF PORT "usb_siwu_n" IO_TYPE=LVCMOS33 DRIVE=8;
