`timescale 1ns / 1ps
// ECP5 DP16KD true dual-port block RAM, cycle model
//
// Written from the ECP5 and ECP5-5G Memory Usage Guide, sections "True Dual
// Port RAM (DP16KD)", "Write modes" and "Reset behaviour". Port and parameter
// names follow yosys's ECP5 cell library. The array is 1,024 words of 18 bits.
// A narrower port addresses a slice of a word through the low bits of AD
// (x9 uses AD[3], x4 AD[3:2], x2 AD[3:1], x1 AD[3:0]), and in x1, x2 and x4
// the ninth bit of each byte is not used. In x18 a write takes its byte
// enables from AD[1:0]. INITVAL_nn holds words 16nn to 16nn + 15 at 20-bit
// strides. REGMODE OUTREG adds the output register clocked with OCE.
module DP16KD (
  input DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5,
  DIA4, DIA3, DIA2, DIA1, DIA0,
  input ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5,
  DOA4, DOA3, DOA2, DOA1, DOA0,
  input DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5,
  DIB4, DIB3, DIB2, DIB1, DIB0,
  input ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5,
  DOB4, DOB3, DOB2, DOB1, DOB0
);
  parameter DATA_WIDTH_A = 18;
  parameter DATA_WIDTH_B = 18;
  parameter REGMODE_A = "NOREG";
  parameter REGMODE_B = "NOREG";
  parameter RESETMODE = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter CSDECODE_A = "0b000";
  parameter CSDECODE_B = "0b000";
  parameter WRITEMODE_A = "NORMAL";
  parameter WRITEMODE_B = "NORMAL";
  parameter CLKAMUX = "CLKA";
  parameter CLKBMUX = "CLKB";
  parameter WID = 0;
  parameter GSR = "ENABLED";
  parameter INIT_DATA = "STATIC";
  parameter INITVAL_00 = 320'h0, INITVAL_01 = 320'h0, INITVAL_02 = 320'h0, INITVAL_03 = 320'h0;
  parameter INITVAL_04 = 320'h0, INITVAL_05 = 320'h0, INITVAL_06 = 320'h0, INITVAL_07 = 320'h0;
  parameter INITVAL_08 = 320'h0, INITVAL_09 = 320'h0, INITVAL_0A = 320'h0, INITVAL_0B = 320'h0;
  parameter INITVAL_0C = 320'h0, INITVAL_0D = 320'h0, INITVAL_0E = 320'h0, INITVAL_0F = 320'h0;
  parameter INITVAL_10 = 320'h0, INITVAL_11 = 320'h0, INITVAL_12 = 320'h0, INITVAL_13 = 320'h0;
  parameter INITVAL_14 = 320'h0, INITVAL_15 = 320'h0, INITVAL_16 = 320'h0, INITVAL_17 = 320'h0;
  parameter INITVAL_18 = 320'h0, INITVAL_19 = 320'h0, INITVAL_1A = 320'h0, INITVAL_1B = 320'h0;
  parameter INITVAL_1C = 320'h0, INITVAL_1D = 320'h0, INITVAL_1E = 320'h0, INITVAL_1F = 320'h0;
  parameter INITVAL_20 = 320'h0, INITVAL_21 = 320'h0, INITVAL_22 = 320'h0, INITVAL_23 = 320'h0;
  parameter INITVAL_24 = 320'h0, INITVAL_25 = 320'h0, INITVAL_26 = 320'h0, INITVAL_27 = 320'h0;
  parameter INITVAL_28 = 320'h0, INITVAL_29 = 320'h0, INITVAL_2A = 320'h0, INITVAL_2B = 320'h0;
  parameter INITVAL_2C = 320'h0, INITVAL_2D = 320'h0, INITVAL_2E = 320'h0, INITVAL_2F = 320'h0;
  parameter INITVAL_30 = 320'h0, INITVAL_31 = 320'h0, INITVAL_32 = 320'h0, INITVAL_33 = 320'h0;
  parameter INITVAL_34 = 320'h0, INITVAL_35 = 320'h0, INITVAL_36 = 320'h0, INITVAL_37 = 320'h0;
  parameter INITVAL_38 = 320'h0, INITVAL_39 = 320'h0, INITVAL_3A = 320'h0, INITVAL_3B = 320'h0;
  parameter INITVAL_3C = 320'h0, INITVAL_3D = 320'h0, INITVAL_3E = 320'h0, INITVAL_3F = 320'h0;
  // Signal inversion muxes other than the clocks are accepted but not modelled
  parameter DIA17MUX = "DIA17", DIA16MUX = "DIA16", DIA15MUX = "DIA15", DIA14MUX = "DIA14",
  DIA13MUX = "DIA13", DIA12MUX = "DIA12", DIA11MUX = "DIA11", DIA10MUX = "DIA10", DIA9MUX =
  "DIA9", DIA8MUX = "DIA8", DIA7MUX = "DIA7", DIA6MUX = "DIA6", DIA5MUX = "DIA5", DIA4MUX =
  "DIA4", DIA3MUX = "DIA3", DIA2MUX = "DIA2", DIA1MUX = "DIA1", DIA0MUX = "DIA0", ADA13MUX =
  "ADA13", ADA12MUX = "ADA12", ADA11MUX = "ADA11", ADA10MUX = "ADA10", ADA9MUX = "ADA9",
  ADA8MUX = "ADA8", ADA7MUX = "ADA7", ADA6MUX = "ADA6", ADA5MUX = "ADA5", ADA4MUX = "ADA4",
  ADA3MUX = "ADA3", ADA2MUX = "ADA2", ADA1MUX = "ADA1", ADA0MUX = "ADA0", CEAMUX = "CEA",
  OCEAMUX = "OCEA", WEAMUX = "WEA", RSTAMUX = "RSTA", CSA2MUX = "CSA2", CSA1MUX = "CSA1",
  CSA0MUX = "CSA0", DOA17MUX = "DOA17", DOA16MUX = "DOA16", DOA15MUX = "DOA15", DOA14MUX =
  "DOA14", DOA13MUX = "DOA13", DOA12MUX = "DOA12", DOA11MUX = "DOA11", DOA10MUX = "DOA10",
  DOA9MUX = "DOA9", DOA8MUX = "DOA8", DOA7MUX = "DOA7", DOA6MUX = "DOA6", DOA5MUX = "DOA5",
  DOA4MUX = "DOA4", DOA3MUX = "DOA3", DOA2MUX = "DOA2", DOA1MUX = "DOA1", DOA0MUX = "DOA0",
  DIB17MUX = "DIB17", DIB16MUX = "DIB16", DIB15MUX = "DIB15", DIB14MUX = "DIB14", DIB13MUX =
  "DIB13", DIB12MUX = "DIB12", DIB11MUX = "DIB11", DIB10MUX = "DIB10", DIB9MUX = "DIB9",
  DIB8MUX = "DIB8", DIB7MUX = "DIB7", DIB6MUX = "DIB6", DIB5MUX = "DIB5", DIB4MUX = "DIB4",
  DIB3MUX = "DIB3", DIB2MUX = "DIB2", DIB1MUX = "DIB1", DIB0MUX = "DIB0", BDA13MUX = "BDA13",
  BDA12MUX = "BDA12", BDA11MUX = "BDA11", BDA10MUX = "BDA10", BDA9MUX = "BDA9", BDA8MUX =
  "BDA8", BDA7MUX = "BDA7", BDA6MUX = "BDA6", BDA5MUX = "BDA5", BDA4MUX = "BDA4", BDA3MUX =
  "BDA3", BDA2MUX = "BDA2", BDA1MUX = "BDA1", BDA0MUX = "BDA0", CEBMUX = "CEB", OCEBMUX =
  "OCEB", WEBMUX = "WEB", RSTBMUX = "RSTB", CSB2MUX = "CSB2", CSB1MUX = "CSB1", CSB0MUX =
  "CSB0", DOB17MUX = "DOB17", DOB16MUX = "DOB16", DOB15MUX = "DOB15", DOB14MUX = "DOB14",
  DOB13MUX = "DOB13", DOB12MUX = "DOB12", DOB11MUX = "DOB11", DOB10MUX = "DOB10", DOB9MUX =
  "DOB9", DOB8MUX = "DOB8", DOB7MUX = "DOB7", DOB6MUX = "DOB6", DOB5MUX = "DOB5", DOB4MUX =
  "DOB4", DOB3MUX = "DOB3", DOB2MUX = "DOB2", DOB1MUX = "DOB1", DOB0MUX = "DOB0";

  wire [17:0] data_in_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_in_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire clock_a = (CLKAMUX == "INV") ? ~CLKA : CLKA;
  wire clock_b = (CLKBMUX == "INV") ? ~CLKB : CLKB;
  wire select_a = {CSA2, CSA1, CSA0} == decode(CSDECODE_A);
  wire select_b = {CSB2, CSB1, CSB0} == decode(CSDECODE_B);

  reg [17:0] memory [0:1023];
  reg [17:0] latch_a = 18'd0, latch_b = 18'd0;
  reg [17:0] register_a = 18'd0, register_b = 18'd0;
  wire [17:0] data_out_a = (REGMODE_A == "OUTREG") ? register_a : latch_a;
  wire [17:0] data_out_b = (REGMODE_B == "OUTREG") ? register_b : latch_b;
  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = data_out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = data_out_b;

  function [2:0] decode(input [39:0] text);
    decode = {text[23:16] == "1", text[15:8] == "1", text[7:0] == "1"};
  endfunction

  function [319:0] initval(input integer index);
    case (index)
      0: initval = INITVAL_00;
      1: initval = INITVAL_01;
      2: initval = INITVAL_02;
      3: initval = INITVAL_03;
      4: initval = INITVAL_04;
      5: initval = INITVAL_05;
      6: initval = INITVAL_06;
      7: initval = INITVAL_07;
      8: initval = INITVAL_08;
      9: initval = INITVAL_09;
      10: initval = INITVAL_0A;
      11: initval = INITVAL_0B;
      12: initval = INITVAL_0C;
      13: initval = INITVAL_0D;
      14: initval = INITVAL_0E;
      15: initval = INITVAL_0F;
      16: initval = INITVAL_10;
      17: initval = INITVAL_11;
      18: initval = INITVAL_12;
      19: initval = INITVAL_13;
      20: initval = INITVAL_14;
      21: initval = INITVAL_15;
      22: initval = INITVAL_16;
      23: initval = INITVAL_17;
      24: initval = INITVAL_18;
      25: initval = INITVAL_19;
      26: initval = INITVAL_1A;
      27: initval = INITVAL_1B;
      28: initval = INITVAL_1C;
      29: initval = INITVAL_1D;
      30: initval = INITVAL_1E;
      31: initval = INITVAL_1F;
      32: initval = INITVAL_20;
      33: initval = INITVAL_21;
      34: initval = INITVAL_22;
      35: initval = INITVAL_23;
      36: initval = INITVAL_24;
      37: initval = INITVAL_25;
      38: initval = INITVAL_26;
      39: initval = INITVAL_27;
      40: initval = INITVAL_28;
      41: initval = INITVAL_29;
      42: initval = INITVAL_2A;
      43: initval = INITVAL_2B;
      44: initval = INITVAL_2C;
      45: initval = INITVAL_2D;
      46: initval = INITVAL_2E;
      47: initval = INITVAL_2F;
      48: initval = INITVAL_30;
      49: initval = INITVAL_31;
      50: initval = INITVAL_32;
      51: initval = INITVAL_33;
      52: initval = INITVAL_34;
      53: initval = INITVAL_35;
      54: initval = INITVAL_36;
      55: initval = INITVAL_37;
      56: initval = INITVAL_38;
      57: initval = INITVAL_39;
      58: initval = INITVAL_3A;
      59: initval = INITVAL_3B;
      60: initval = INITVAL_3C;
      61: initval = INITVAL_3D;
      62: initval = INITVAL_3E;
      63: initval = INITVAL_3F;
      default: initval = 320'h0;
    endcase
  endfunction

  // Physical bit of a narrow port's bit j within the 18-bit word
  function integer position(input integer width, input [13:0] address, input integer j);
    integer slice;
    begin
      case (width)
        18: position = j;
        9: position = address[3] * 9 + j;
        default: begin
          slice = (address[3:0] & ~(width - 1)) + j;
          position = slice < 8 ? slice : slice + 1;
        end
      endcase
    end
  endfunction

  function valid_width(input integer width);
    valid_width = width == 1 || width == 2 || width == 4 || width == 9 || width == 18;
  endfunction

  function [17:0] read_word(input integer width, input [13:0] address);
    integer j;
    begin
      read_word = 18'd0;
      for (j = 0; j < width; j = j + 1)
        read_word[j] = memory[address[13:4]][position(width, address, j)];
    end
  endfunction

  // Byte enables apply in x18 only, from AD[1:0]
  task write_word(input integer width, input [13:0] address, input [17:0] data);
    integer j;
    reg [17:0] word;
    begin
      word = memory[address[13:4]];
      for (j = 0; j < width; j = j + 1)
        if (width != 18 || address[j / 9])
          word[position(width, address, j)] = data[j];
      memory[address[13:4]] <= word;
    end
  endtask

  integer i, k;
  initial begin
    if (!valid_width(DATA_WIDTH_A) || !valid_width(DATA_WIDTH_B))
      $fatal(1, "%m: DP16KD data widths %0d and %0d are not 1, 2, 4, 9 or 18", DATA_WIDTH_A, DATA_WIDTH_B);
    for (i = 0; i < 64; i = i + 1)
      for (k = 0; k < 16; k = k + 1)
        memory[i * 16 + k] = initval(i) >> (k * 20);
  end

  // Port A. Writes land in the array after the edge, so a read by the other
  // port at the same edge sees the old word.
  always @(posedge clock_a) begin
    if (CEA && select_a) begin
      if (WEA) begin
        write_word(DATA_WIDTH_A, address_a, data_in_a);
        if (WRITEMODE_A == "WRITETHROUGH") latch_a <= data_in_a & ((18'd1 << DATA_WIDTH_A) - 1);
        else if (WRITEMODE_A == "READBEFOREWRITE") latch_a <= read_word(DATA_WIDTH_A, address_a);
      end else begin
        latch_a <= read_word(DATA_WIDTH_A, address_a);
      end
    end
    if (OCEA) register_a <= latch_a;
    if (RSTA && RESETMODE == "SYNC") begin
      latch_a <= 18'd0;
      register_a <= 18'd0;
    end
  end

  always @(posedge clock_b) begin
    if (CEB && select_b) begin
      if (WEB) begin
        write_word(DATA_WIDTH_B, address_b, data_in_b);
        if (WRITEMODE_B == "WRITETHROUGH") latch_b <= data_in_b & ((18'd1 << DATA_WIDTH_B) - 1);
        else if (WRITEMODE_B == "READBEFOREWRITE") latch_b <= read_word(DATA_WIDTH_B, address_b);
      end else begin
        latch_b <= read_word(DATA_WIDTH_B, address_b);
      end
    end
    if (OCEB) register_b <= latch_b;
    if (RSTB && RESETMODE == "SYNC") begin
      latch_b <= 18'd0;
      register_b <= 18'd0;
    end
  end

  always @(posedge RSTA) if (RESETMODE == "ASYNC") begin latch_a <= 18'd0; register_a <= 18'd0; end
  always @(posedge RSTB) if (RESETMODE == "ASYNC") begin latch_b <= 18'd0; register_b <= 18'd0; end

endmodule
