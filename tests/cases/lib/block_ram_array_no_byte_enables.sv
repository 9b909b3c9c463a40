// Planted fault: the block RAM array leaves the x18 byte enables in AD[1:0] low,
// so a DP16KD in its x18 shape writes neither byte
//
// Block RAM array with one write and one read port, tiled from ECP5 EBRs
//
// The shape with the fewest blocks is chosen at elaboration: PDPW16KD at
// 512 x 36, or DP16KD at 16K x 1 up to 1K x 18 with port A writing and port B
// reading. Blocks are arranged in columns across the width and rows across
// the depth. Every row reads together and the read row is registered, so the
// read port holds its word until the next read, like a single block.
module block_ram_array #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 512,
  parameter bit OUTPUT_REGISTER = 1'b0,
  localparam int ADDRESS_BITS = $clog2(DEPTH)
) (
  input  logic                    write_clk,
  input  logic                    write_enable,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [WIDTH-1:0]        write_data,
  input  logic                    read_clk,
  input  logic                    read_enable,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [WIDTH-1:0]        read_data
);

  // Shapes: 0 is PDPW16KD 512 x 36, 1 to 5 are DP16KD x1, x2, x4, x9, x18
  function automatic int shape_width(int shape);
    case (shape)
      0: return 36;
      1: return 1;
      2: return 2;
      3: return 4;
      4: return 9;
      default: return 18;
    endcase
  endfunction

  function automatic int shape_depth(int shape);
    case (shape)
      0: return 512;
      1: return 16384;
      2: return 8192;
      3: return 4096;
      4: return 2048;
      default: return 1024;
    endcase
  endfunction

  function automatic int block_count(int shape);
    return ((WIDTH + shape_width(shape) - 1) / shape_width(shape)) *
           ((DEPTH + shape_depth(shape) - 1) / shape_depth(shape));
  endfunction

  function automatic int best_shape();
    int best = 0;
    for (int shape = 1; shape < 6; shape++)
      if (block_count(shape) < block_count(best)) best = shape;
    return best;
  endfunction

  localparam int SHAPE = best_shape();
  localparam int TILE_WIDTH = shape_width(SHAPE);
  localparam int TILE_DEPTH = shape_depth(SHAPE);
  localparam int TILE_ADDRESS_BITS = $clog2(TILE_DEPTH);
  localparam int COLUMNS = (WIDTH + TILE_WIDTH - 1) / TILE_WIDTH;
  localparam int ROWS = (DEPTH + TILE_DEPTH - 1) / TILE_DEPTH;
  localparam int ROW_BITS = ROWS > 1 ? $clog2(ROWS) : 1;

  // Address of a word inside a block, left-aligned in the 14-bit EBR address
  function automatic logic [13:0] block_address(logic [ADDRESS_BITS-1:0] word_address);
    logic [13:0] wide = 14'(word_address);
    return 14'(wide[TILE_ADDRESS_BITS-1:0]) << (14 - TILE_ADDRESS_BITS);
  endfunction

  function automatic logic [ROW_BITS-1:0] row_of(logic [ADDRESS_BITS-1:0] word_address);
    return ROW_BITS'(32'(word_address) >> TILE_ADDRESS_BITS);
  endfunction

  logic [COLUMNS*TILE_WIDTH-1:0] padded_write_data;
  logic [COLUMNS*TILE_WIDTH-1:0] row_data [ROWS];
  logic [ROW_BITS-1:0] read_row;
  logic [13:0] write_block_address;
  logic [13:0] read_block_address;

  assign padded_write_data = (COLUMNS*TILE_WIDTH)'(write_data);
  assign write_block_address = block_address(write_address);
  assign read_block_address = block_address(read_address);

  always_ff @(posedge read_clk) begin
    if (read_enable) read_row <= row_of(read_address);
  end

  // With the blocks' output registers the row select follows a cycle later
  localparam string REGISTER_MODE = OUTPUT_REGISTER ? "OUTREG" : "NOREG";
  logic [ROW_BITS-1:0] output_row;

  if (OUTPUT_REGISTER) begin : registered_row
    always_ff @(posedge read_clk) output_row <= read_row;
  end else begin : latched_row
    assign output_row = read_row;
  end

  logic [COLUMNS*TILE_WIDTH-1:0] selected_row;
  assign selected_row = row_data[ROWS > 1 ? output_row : 0];
  assign read_data = selected_row[WIDTH-1:0];

  for (genvar row = 0; row < ROWS; row++) begin : block_row
    logic row_write;
    assign row_write = write_enable && (ROWS == 1 || row_of(write_address) == ROW_BITS'(row));

    for (genvar column = 0; column < COLUMNS; column++) begin : block_column
      logic [TILE_WIDTH-1:0] data_in;
      logic [TILE_WIDTH-1:0] data_out;
      assign data_in = padded_write_data[column*TILE_WIDTH +: TILE_WIDTH];
      assign row_data[row][column*TILE_WIDTH +: TILE_WIDTH] = data_out;

      if (SHAPE == 0) begin : pdp
        logic [35:0] di;
        logic [35:0] do_;
        logic [8:0] adw;
        logic [13:0] adr;
        assign di = data_in;
        assign data_out = do_;
        assign adw = write_block_address[13:5];
        assign adr = read_block_address;

        PDPW16KD #(
          .DATA_WIDTH_W(36), .DATA_WIDTH_R(36), .REGMODE(REGISTER_MODE), .RESETMODE("SYNC"),
          .CSDECODE_W("0b000"), .CSDECODE_R("0b000"), .GSR("DISABLED")
        ) ram (
          .DI0(di[0]), .DI1(di[1]), .DI2(di[2]), .DI3(di[3]), .DI4(di[4]), .DI5(di[5]),
          .DI6(di[6]), .DI7(di[7]), .DI8(di[8]), .DI9(di[9]), .DI10(di[10]), .DI11(di[11]),
          .DI12(di[12]), .DI13(di[13]), .DI14(di[14]), .DI15(di[15]), .DI16(di[16]), .DI17(di[17]),
          .DI18(di[18]), .DI19(di[19]), .DI20(di[20]), .DI21(di[21]), .DI22(di[22]), .DI23(di[23]),
          .DI24(di[24]), .DI25(di[25]), .DI26(di[26]), .DI27(di[27]), .DI28(di[28]), .DI29(di[29]),
          .DI30(di[30]), .DI31(di[31]), .DI32(di[32]), .DI33(di[33]), .DI34(di[34]), .DI35(di[35]),
          .ADW0(adw[0]), .ADW1(adw[1]), .ADW2(adw[2]), .ADW3(adw[3]), .ADW4(adw[4]), .ADW5(adw[5]),
          .ADW6(adw[6]), .ADW7(adw[7]), .ADW8(adw[8]),
          .BE3(1'b1), .BE2(1'b1), .BE1(1'b1), .BE0(1'b1),
          .CEW(row_write), .CLKW(write_clk), .CSW2(1'b0), .CSW1(1'b0), .CSW0(1'b0),
          .ADR0(adr[0]), .ADR1(adr[1]), .ADR2(adr[2]), .ADR3(adr[3]), .ADR4(adr[4]), .ADR5(adr[5]),
          .ADR6(adr[6]), .ADR7(adr[7]), .ADR8(adr[8]), .ADR9(adr[9]), .ADR10(adr[10]),
          .ADR11(adr[11]), .ADR12(adr[12]), .ADR13(adr[13]),
          .CER(read_enable), .OCER(1'b1), .CLKR(read_clk), .CSR2(1'b0), .CSR1(1'b0), .CSR0(1'b0),
          .RST(1'b0),
          .DO0(do_[0]), .DO1(do_[1]), .DO2(do_[2]), .DO3(do_[3]), .DO4(do_[4]), .DO5(do_[5]),
          .DO6(do_[6]), .DO7(do_[7]), .DO8(do_[8]), .DO9(do_[9]), .DO10(do_[10]), .DO11(do_[11]),
          .DO12(do_[12]), .DO13(do_[13]), .DO14(do_[14]), .DO15(do_[15]), .DO16(do_[16]),
          .DO17(do_[17]), .DO18(do_[18]), .DO19(do_[19]), .DO20(do_[20]), .DO21(do_[21]),
          .DO22(do_[22]), .DO23(do_[23]), .DO24(do_[24]), .DO25(do_[25]), .DO26(do_[26]),
          .DO27(do_[27]), .DO28(do_[28]), .DO29(do_[29]), .DO30(do_[30]), .DO31(do_[31]),
          .DO32(do_[32]), .DO33(do_[33]), .DO34(do_[34]), .DO35(do_[35])
        );
      end else begin : tdp
        logic [17:0] dia;
        logic [17:0] dob;
        logic [13:0] ada;
        logic [13:0] adb;
        assign dia = 18'(data_in);
        assign data_out = dob[TILE_WIDTH-1:0];
        assign ada = write_block_address;
        assign adb = read_block_address;

        DP16KD #(
          .DATA_WIDTH_A(TILE_WIDTH), .DATA_WIDTH_B(TILE_WIDTH), .REGMODE_A("NOREG"),
          .REGMODE_B(REGISTER_MODE), .RESETMODE("SYNC"), .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
          .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"), .GSR("DISABLED")
        ) ram (
          .DIA0(dia[0]), .DIA1(dia[1]), .DIA2(dia[2]), .DIA3(dia[3]), .DIA4(dia[4]), .DIA5(dia[5]),
          .DIA6(dia[6]), .DIA7(dia[7]), .DIA8(dia[8]), .DIA9(dia[9]), .DIA10(dia[10]),
          .DIA11(dia[11]), .DIA12(dia[12]), .DIA13(dia[13]), .DIA14(dia[14]), .DIA15(dia[15]),
          .DIA16(dia[16]), .DIA17(dia[17]),
          .ADA0(ada[0]), .ADA1(ada[1]), .ADA2(ada[2]), .ADA3(ada[3]), .ADA4(ada[4]), .ADA5(ada[5]),
          .ADA6(ada[6]), .ADA7(ada[7]), .ADA8(ada[8]), .ADA9(ada[9]), .ADA10(ada[10]),
          .ADA11(ada[11]), .ADA12(ada[12]), .ADA13(ada[13]),
          .CEA(row_write), .OCEA(1'b1), .CLKA(write_clk), .WEA(1'b1), .RSTA(1'b0),
          .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
          .DOA0(), .DOA1(), .DOA2(), .DOA3(), .DOA4(), .DOA5(), .DOA6(), .DOA7(), .DOA8(), .DOA9(),
          .DOA10(), .DOA11(), .DOA12(), .DOA13(), .DOA14(), .DOA15(), .DOA16(), .DOA17(),
          .DIB0(1'b0), .DIB1(1'b0), .DIB2(1'b0), .DIB3(1'b0), .DIB4(1'b0), .DIB5(1'b0),
          .DIB6(1'b0), .DIB7(1'b0), .DIB8(1'b0), .DIB9(1'b0), .DIB10(1'b0), .DIB11(1'b0),
          .DIB12(1'b0), .DIB13(1'b0), .DIB14(1'b0), .DIB15(1'b0), .DIB16(1'b0), .DIB17(1'b0),
          .ADB0(adb[0]), .ADB1(adb[1]), .ADB2(adb[2]), .ADB3(adb[3]), .ADB4(adb[4]), .ADB5(adb[5]),
          .ADB6(adb[6]), .ADB7(adb[7]), .ADB8(adb[8]), .ADB9(adb[9]), .ADB10(adb[10]),
          .ADB11(adb[11]), .ADB12(adb[12]), .ADB13(adb[13]),
          .CEB(read_enable), .OCEB(1'b1), .CLKB(read_clk), .WEB(1'b0), .RSTB(1'b0),
          .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
          .DOB0(dob[0]), .DOB1(dob[1]), .DOB2(dob[2]), .DOB3(dob[3]), .DOB4(dob[4]), .DOB5(dob[5]),
          .DOB6(dob[6]), .DOB7(dob[7]), .DOB8(dob[8]), .DOB9(dob[9]), .DOB10(dob[10]),
          .DOB11(dob[11]), .DOB12(dob[12]), .DOB13(dob[13]), .DOB14(dob[14]), .DOB15(dob[15]),
          .DOB16(dob[16]), .DOB17(dob[17])
        );
      end
    end
  end

endmodule
