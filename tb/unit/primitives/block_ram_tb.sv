// Directed test of the DP16KD and PDPW16KD models
module block_ram_tb;
  logic clk = 1'b0;
  always #5 clk = ~clk;
  int errors = 0;

  task automatic check(string what, logic [35:0] actual, logic [35:0] expected);
    if (actual !== expected) begin
      errors++;
      $display("%0t: %s %h, expected %h", $time, what, actual, expected);
    end
  endtask

  // DP16KD: port A x18 with byte enables and a write mode under test, port B
  // x9 from the same array, both with output registers on port B
  logic [17:0] dia = '0, dob_unused;
  logic [13:0] ada = '0, adb = '0;
  logic cea = 1'b0, wea = 1'b0, ceb = 1'b0, oceb = 1'b1, rstb = 1'b0;
  logic [17:0] doa_normal, doa_through, doa_before;
  logic [17:0] dob;
  logic [2:0] csb = 3'b000;

  `define DP16KD_PORTS(DO_A, DO_B) \
    .DIA17(dia[17]), .DIA16(dia[16]), .DIA15(dia[15]), .DIA14(dia[14]), .DIA13(dia[13]), .DIA12(dia[12]), \
    .DIA11(dia[11]), .DIA10(dia[10]), .DIA9(dia[9]), .DIA8(dia[8]), .DIA7(dia[7]), .DIA6(dia[6]), \
    .DIA5(dia[5]), .DIA4(dia[4]), .DIA3(dia[3]), .DIA2(dia[2]), .DIA1(dia[1]), .DIA0(dia[0]), \
    .ADA13(ada[13]), .ADA12(ada[12]), .ADA11(ada[11]), .ADA10(ada[10]), .ADA9(ada[9]), .ADA8(ada[8]), \
    .ADA7(ada[7]), .ADA6(ada[6]), .ADA5(ada[5]), .ADA4(ada[4]), .ADA3(ada[3]), .ADA2(ada[2]), \
    .ADA1(ada[1]), .ADA0(ada[0]), .CEA(cea), .OCEA(1'b1), .CLKA(clk), .WEA(wea), .RSTA(1'b0), \
    .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0), \
    .DOA17(DO_A[17]), .DOA16(DO_A[16]), .DOA15(DO_A[15]), .DOA14(DO_A[14]), .DOA13(DO_A[13]), \
    .DOA12(DO_A[12]), .DOA11(DO_A[11]), .DOA10(DO_A[10]), .DOA9(DO_A[9]), .DOA8(DO_A[8]), \
    .DOA7(DO_A[7]), .DOA6(DO_A[6]), .DOA5(DO_A[5]), .DOA4(DO_A[4]), .DOA3(DO_A[3]), .DOA2(DO_A[2]), \
    .DOA1(DO_A[1]), .DOA0(DO_A[0]), \
    .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0), .DIB11(1'b0), \
    .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0), .DIB5(1'b0), .DIB4(1'b0), \
    .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0), \
    .ADB13(adb[13]), .ADB12(adb[12]), .ADB11(adb[11]), .ADB10(adb[10]), .ADB9(adb[9]), .ADB8(adb[8]), \
    .ADB7(adb[7]), .ADB6(adb[6]), .ADB5(adb[5]), .ADB4(adb[4]), .ADB3(adb[3]), .ADB2(adb[2]), \
    .ADB1(adb[1]), .ADB0(adb[0]), .CEB(ceb), .OCEB(oceb), .CLKB(clk), .WEB(1'b0), .RSTB(rstb), \
    .CSB2(csb[2]), .CSB1(csb[1]), .CSB0(csb[0]), \
    .DOB17(DO_B[17]), .DOB16(DO_B[16]), .DOB15(DO_B[15]), .DOB14(DO_B[14]), .DOB13(DO_B[13]), \
    .DOB12(DO_B[12]), .DOB11(DO_B[11]), .DOB10(DO_B[10]), .DOB9(DO_B[9]), .DOB8(DO_B[8]), \
    .DOB7(DO_B[7]), .DOB6(DO_B[6]), .DOB5(DO_B[5]), .DOB4(DO_B[4]), .DOB3(DO_B[3]), .DOB2(DO_B[2]), \
    .DOB1(DO_B[1]), .DOB0(DO_B[0])

  DP16KD #(.DATA_WIDTH_A(18), .DATA_WIDTH_B(9), .WRITEMODE_A("NORMAL"), .REGMODE_B("OUTREG"),
           .CSDECODE_B("0b101"),
           .INITVAL_00(320'h00000_00000_00000_00000_00000_00000_00000_00000_00000_00000_00000_00000_00000_00000_00000_3ABCD))
    normal (`DP16KD_PORTS(doa_normal, dob));
  logic [17:0] dob_through, dob_before;
  DP16KD #(.DATA_WIDTH_A(18), .DATA_WIDTH_B(9), .WRITEMODE_A("WRITETHROUGH"))
    through (`DP16KD_PORTS(doa_through, dob_through));
  DP16KD #(.DATA_WIDTH_A(18), .DATA_WIDTH_B(9), .WRITEMODE_A("READBEFOREWRITE"))
    before_write (`DP16KD_PORTS(doa_before, dob_before));
  `undef DP16KD_PORTS

  // PDPW16KD 36 bits with byte enables
  logic [35:0] di = '0;
  logic [8:0] adw = '0, adr_word = '0;
  logic [3:0] be = 4'hf;
  logic cew = 1'b0, cer = 1'b0;
  logic [35:0] do_;
  wire [13:0] adr = {adr_word, 5'b0};

  PDPW16KD #(.INITVAL_01(320'h0_0000_0000_0000_0000_0000_0000_0000_0000_0000_0000_0000_0000_0000_1234_5_6789A))
    pdp (
    .DI35(di[35]), .DI34(di[34]), .DI33(di[33]), .DI32(di[32]), .DI31(di[31]), .DI30(di[30]),
    .DI29(di[29]), .DI28(di[28]), .DI27(di[27]), .DI26(di[26]), .DI25(di[25]), .DI24(di[24]),
    .DI23(di[23]), .DI22(di[22]), .DI21(di[21]), .DI20(di[20]), .DI19(di[19]), .DI18(di[18]),
    .DI17(di[17]), .DI16(di[16]), .DI15(di[15]), .DI14(di[14]), .DI13(di[13]), .DI12(di[12]),
    .DI11(di[11]), .DI10(di[10]), .DI9(di[9]), .DI8(di[8]), .DI7(di[7]), .DI6(di[6]),
    .DI5(di[5]), .DI4(di[4]), .DI3(di[3]), .DI2(di[2]), .DI1(di[1]), .DI0(di[0]),
    .ADW8(adw[8]), .ADW7(adw[7]), .ADW6(adw[6]), .ADW5(adw[5]), .ADW4(adw[4]), .ADW3(adw[3]),
    .ADW2(adw[2]), .ADW1(adw[1]), .ADW0(adw[0]),
    .BE3(be[3]), .BE2(be[2]), .BE1(be[1]), .BE0(be[0]), .CEW(cew), .CLKW(clk),
    .CSW2(1'b0), .CSW1(1'b0), .CSW0(1'b0),
    .ADR13(adr[13]), .ADR12(adr[12]), .ADR11(adr[11]), .ADR10(adr[10]), .ADR9(adr[9]), .ADR8(adr[8]),
    .ADR7(adr[7]), .ADR6(adr[6]), .ADR5(adr[5]), .ADR4(adr[4]), .ADR3(adr[3]), .ADR2(adr[2]),
    .ADR1(adr[1]), .ADR0(adr[0]), .CER(cer), .OCER(1'b1), .CLKR(clk), .CSR2(1'b0), .CSR1(1'b0),
    .CSR0(1'b0), .RST(1'b0),
    .DO35(do_[35]), .DO34(do_[34]), .DO33(do_[33]), .DO32(do_[32]), .DO31(do_[31]), .DO30(do_[30]),
    .DO29(do_[29]), .DO28(do_[28]), .DO27(do_[27]), .DO26(do_[26]), .DO25(do_[25]), .DO24(do_[24]),
    .DO23(do_[23]), .DO22(do_[22]), .DO21(do_[21]), .DO20(do_[20]), .DO19(do_[19]), .DO18(do_[18]),
    .DO17(do_[17]), .DO16(do_[16]), .DO15(do_[15]), .DO14(do_[14]), .DO13(do_[13]), .DO12(do_[12]),
    .DO11(do_[11]), .DO10(do_[10]), .DO9(do_[9]), .DO8(do_[8]), .DO7(do_[7]), .DO6(do_[6]),
    .DO5(do_[5]), .DO4(do_[4]), .DO3(do_[3]), .DO2(do_[2]), .DO1(do_[1]), .DO0(do_[0]));

  task automatic write_a(logic [9:0] word, logic [17:0] data, logic [1:0] byte_enable);
    @(negedge clk);
    ada = {word, 2'b00, byte_enable};
    dia = data;
    cea = 1'b1;
    wea = 1'b1;
    @(negedge clk);
    cea = 1'b0;
    wea = 1'b0;
  endtask

  initial begin
    // Initial contents from INITVAL_00, word 0, read as two x9 halves
    @(negedge clk);
    csb = 3'b101; adb = {10'd0, 1'b0, 3'b0}; ceb = 1'b1;
    @(negedge clk);
    adb = {10'd0, 1'b1, 3'b0};
    @(negedge clk);
    ceb = 1'b0;
    check("DP16KD INITVAL low byte, output register", dob[8:0], 9'h1CD);
    @(negedge clk);
    check("DP16KD INITVAL high byte, output register", dob[8:0], 9'h1D5);

    // Chip select: a read with the wrong CS leaves the output alone
    csb = 3'b000; adb = '0; ceb = 1'b1;
    @(negedge clk); ceb = 1'b0;
    @(negedge clk);
    check("DP16KD read ignored without chip select", dob[8:0], 9'h1D5);
    csb = 3'b101;

    // Write modes on a write of a word holding 18'h15555
    write_a(10'd7, 18'h15555, 2'b11);
    check("NORMAL keeps the output", doa_normal, 18'h0);
    check("WRITETHROUGH shows the new word", doa_through, 18'h15555);
    check("READBEFOREWRITE shows the old word", doa_before, 18'h0);
    write_a(10'd7, 18'h2AAAA, 2'b01);
    check("WRITETHROUGH after a byte write", doa_through, 18'h2AAAA);
    check("READBEFOREWRITE after a byte write", doa_before, 18'h15555);

    // The byte enable wrote only bits 8:0
    @(negedge clk);
    ada = {10'd7, 4'b0}; cea = 1'b1; wea = 1'b0;
    @(negedge clk); cea = 1'b0;
    check("byte write", doa_normal, {9'h0AA, 9'h0AA});

    // x9 reads of the same word through the output register: two cycles
    adb = {10'd7, 1'b1, 3'b0}; ceb = 1'b1;
    @(negedge clk); ceb = 1'b0;
    check("x9 output register holds the earlier word", dob[8:0], 9'h1D5);
    @(negedge clk);
    check("x9 high half", dob[8:0], 9'h0AA);

    // Synchronous reset clears the output
    rstb = 1'b1;
    @(negedge clk); rstb = 1'b0;
    check("RSTB", dob, 18'h0);

    // PDPW16KD: INITVAL word 8 is the first of INITVAL_01
    @(negedge clk);
    adr_word = 9'd8; cer = 1'b1;
    @(negedge clk); cer = 1'b0;
    check("PDPW16KD INITVAL", do_, 36'h48d16789a);

    // Full write, byte write, and a read in the cycle of a write sees the old word
    @(negedge clk);
    adw = 9'd300; di = 36'h123456789; be = 4'hf; cew = 1'b1;
    @(negedge clk);
    di = 36'hFEDCBA987; be = 4'b0101;
    adr_word = 9'd300; cer = 1'b1;
    @(negedge clk); cew = 1'b0;
    check("PDPW16KD read during a write", do_, 36'h123456789);
    @(negedge clk); cer = 1'b0;
    check("PDPW16KD byte enables", do_, 36'h125c96787 );
    adr_word = 9'd0; cer = 1'b0;
    @(negedge clk);
    check("PDPW16KD holds without CER", do_, 36'h125c96787);

    if (errors == 0) $display("block_ram_tb: PASS");
    else $fatal(1, "block_ram_tb: FAIL, %0d errors", errors);
    $finish;
  end
endmodule
