// Directed test of the MULT18X18D model, combinational and fully registered
module multiplier_tb;
  logic clk = 1'b0;
  logic enable = 1'b1;
  logic reset = 1'b0;
  logic [17:0] a = '0, b = '0;
  logic signed_a = 1'b0, signed_b = 1'b0;
  logic [35:0] p_direct, p_registered;
  int errors = 0;

  always #5 clk = ~clk;

  MULT18X18D #() direct (
    .A0(a[0]), .A1(a[1]), .A2(a[2]), .A3(a[3]), .A4(a[4]), .A5(a[5]), .A6(a[6]), .A7(a[7]), .A8(a[8]), .A9(a[9]), .A10(a[10]), .A11(a[11]), .A12(a[12]), .A13(a[13]), .A14(a[14]), .A15(a[15]), .A16(a[16]), .A17(a[17]),
    .B0(b[0]), .B1(b[1]), .B2(b[2]), .B3(b[3]), .B4(b[4]), .B5(b[5]), .B6(b[6]), .B7(b[7]), .B8(b[8]), .B9(b[9]), .B10(b[10]), .B11(b[11]), .B12(b[12]), .B13(b[13]), .B14(b[14]), .B15(b[15]), .B16(b[16]), .B17(b[17]),
    .C0(1'b0), .C1(1'b0), .C2(1'b0), .C3(1'b0), .C4(1'b0), .C5(1'b0), .C6(1'b0), .C7(1'b0), .C8(1'b0), .C9(1'b0), .C10(1'b0), .C11(1'b0), .C12(1'b0), .C13(1'b0), .C14(1'b0), .C15(1'b0), .C16(1'b0), .C17(1'b0),
    .SIGNEDA(signed_a), .SIGNEDB(signed_b), .SOURCEA(1'b0), .SOURCEB(1'b0),
    .CLK3(1'b0), .CLK2(1'b0), .CLK1(1'b0), .CLK0(clk), .CE3(1'b0), .CE2(1'b0), .CE1(1'b0), .CE0(enable),
    .RST3(1'b0), .RST2(1'b0), .RST1(1'b0), .RST0(reset),
    .SRIA0(1'b0), .SRIA1(1'b0), .SRIA2(1'b0), .SRIA3(1'b0), .SRIA4(1'b0), .SRIA5(1'b0), .SRIA6(1'b0), .SRIA7(1'b0), .SRIA8(1'b0), .SRIA9(1'b0), .SRIA10(1'b0), .SRIA11(1'b0), .SRIA12(1'b0), .SRIA13(1'b0), .SRIA14(1'b0), .SRIA15(1'b0), .SRIA16(1'b0), .SRIA17(1'b0),
    .SRIB0(1'b0), .SRIB1(1'b0), .SRIB2(1'b0), .SRIB3(1'b0), .SRIB4(1'b0), .SRIB5(1'b0), .SRIB6(1'b0), .SRIB7(1'b0), .SRIB8(1'b0), .SRIB9(1'b0), .SRIB10(1'b0), .SRIB11(1'b0), .SRIB12(1'b0), .SRIB13(1'b0), .SRIB14(1'b0), .SRIB15(1'b0), .SRIB16(1'b0), .SRIB17(1'b0),
    .SROA0(), .SROA1(), .SROA2(), .SROA3(), .SROA4(), .SROA5(), .SROA6(), .SROA7(), .SROA8(), .SROA9(), .SROA10(), .SROA11(), .SROA12(), .SROA13(), .SROA14(), .SROA15(), .SROA16(), .SROA17(),
    .SROB0(), .SROB1(), .SROB2(), .SROB3(), .SROB4(), .SROB5(), .SROB6(), .SROB7(), .SROB8(), .SROB9(), .SROB10(), .SROB11(), .SROB12(), .SROB13(), .SROB14(), .SROB15(), .SROB16(), .SROB17(),
    .ROA0(), .ROA1(), .ROA2(), .ROA3(), .ROA4(), .ROA5(), .ROA6(), .ROA7(), .ROA8(), .ROA9(), .ROA10(), .ROA11(), .ROA12(), .ROA13(), .ROA14(), .ROA15(), .ROA16(), .ROA17(),
    .ROB0(), .ROB1(), .ROB2(), .ROB3(), .ROB4(), .ROB5(), .ROB6(), .ROB7(), .ROB8(), .ROB9(), .ROB10(), .ROB11(), .ROB12(), .ROB13(), .ROB14(), .ROB15(), .ROB16(), .ROB17(),
    .ROC0(), .ROC1(), .ROC2(), .ROC3(), .ROC4(), .ROC5(), .ROC6(), .ROC7(), .ROC8(), .ROC9(), .ROC10(), .ROC11(), .ROC12(), .ROC13(), .ROC14(), .ROC15(), .ROC16(), .ROC17(),
    .P0(p_direct[0]), .P1(p_direct[1]), .P2(p_direct[2]), .P3(p_direct[3]), .P4(p_direct[4]), .P5(p_direct[5]), .P6(p_direct[6]), .P7(p_direct[7]), .P8(p_direct[8]), .P9(p_direct[9]), .P10(p_direct[10]), .P11(p_direct[11]), .P12(p_direct[12]), .P13(p_direct[13]), .P14(p_direct[14]), .P15(p_direct[15]), .P16(p_direct[16]), .P17(p_direct[17]), .P18(p_direct[18]), .P19(p_direct[19]), .P20(p_direct[20]), .P21(p_direct[21]), .P22(p_direct[22]), .P23(p_direct[23]), .P24(p_direct[24]), .P25(p_direct[25]), .P26(p_direct[26]), .P27(p_direct[27]), .P28(p_direct[28]), .P29(p_direct[29]), .P30(p_direct[30]), .P31(p_direct[31]), .P32(p_direct[32]), .P33(p_direct[33]), .P34(p_direct[34]), .P35(p_direct[35]),
    .SIGNEDP());

  MULT18X18D #(.REG_INPUTA_CLK("CLK0"), .REG_INPUTB_CLK("CLK0"), .REG_OUTPUT_CLK("CLK0")) registered (
    .A0(a[0]), .A1(a[1]), .A2(a[2]), .A3(a[3]), .A4(a[4]), .A5(a[5]), .A6(a[6]), .A7(a[7]), .A8(a[8]), .A9(a[9]), .A10(a[10]), .A11(a[11]), .A12(a[12]), .A13(a[13]), .A14(a[14]), .A15(a[15]), .A16(a[16]), .A17(a[17]),
    .B0(b[0]), .B1(b[1]), .B2(b[2]), .B3(b[3]), .B4(b[4]), .B5(b[5]), .B6(b[6]), .B7(b[7]), .B8(b[8]), .B9(b[9]), .B10(b[10]), .B11(b[11]), .B12(b[12]), .B13(b[13]), .B14(b[14]), .B15(b[15]), .B16(b[16]), .B17(b[17]),
    .C0(1'b0), .C1(1'b0), .C2(1'b0), .C3(1'b0), .C4(1'b0), .C5(1'b0), .C6(1'b0), .C7(1'b0), .C8(1'b0), .C9(1'b0), .C10(1'b0), .C11(1'b0), .C12(1'b0), .C13(1'b0), .C14(1'b0), .C15(1'b0), .C16(1'b0), .C17(1'b0),
    .SIGNEDA(signed_a), .SIGNEDB(signed_b), .SOURCEA(1'b0), .SOURCEB(1'b0),
    .CLK3(1'b0), .CLK2(1'b0), .CLK1(1'b0), .CLK0(clk), .CE3(1'b0), .CE2(1'b0), .CE1(1'b0), .CE0(enable),
    .RST3(1'b0), .RST2(1'b0), .RST1(1'b0), .RST0(reset),
    .SRIA0(1'b0), .SRIA1(1'b0), .SRIA2(1'b0), .SRIA3(1'b0), .SRIA4(1'b0), .SRIA5(1'b0), .SRIA6(1'b0), .SRIA7(1'b0), .SRIA8(1'b0), .SRIA9(1'b0), .SRIA10(1'b0), .SRIA11(1'b0), .SRIA12(1'b0), .SRIA13(1'b0), .SRIA14(1'b0), .SRIA15(1'b0), .SRIA16(1'b0), .SRIA17(1'b0),
    .SRIB0(1'b0), .SRIB1(1'b0), .SRIB2(1'b0), .SRIB3(1'b0), .SRIB4(1'b0), .SRIB5(1'b0), .SRIB6(1'b0), .SRIB7(1'b0), .SRIB8(1'b0), .SRIB9(1'b0), .SRIB10(1'b0), .SRIB11(1'b0), .SRIB12(1'b0), .SRIB13(1'b0), .SRIB14(1'b0), .SRIB15(1'b0), .SRIB16(1'b0), .SRIB17(1'b0),
    .SROA0(), .SROA1(), .SROA2(), .SROA3(), .SROA4(), .SROA5(), .SROA6(), .SROA7(), .SROA8(), .SROA9(), .SROA10(), .SROA11(), .SROA12(), .SROA13(), .SROA14(), .SROA15(), .SROA16(), .SROA17(),
    .SROB0(), .SROB1(), .SROB2(), .SROB3(), .SROB4(), .SROB5(), .SROB6(), .SROB7(), .SROB8(), .SROB9(), .SROB10(), .SROB11(), .SROB12(), .SROB13(), .SROB14(), .SROB15(), .SROB16(), .SROB17(),
    .ROA0(), .ROA1(), .ROA2(), .ROA3(), .ROA4(), .ROA5(), .ROA6(), .ROA7(), .ROA8(), .ROA9(), .ROA10(), .ROA11(), .ROA12(), .ROA13(), .ROA14(), .ROA15(), .ROA16(), .ROA17(),
    .ROB0(), .ROB1(), .ROB2(), .ROB3(), .ROB4(), .ROB5(), .ROB6(), .ROB7(), .ROB8(), .ROB9(), .ROB10(), .ROB11(), .ROB12(), .ROB13(), .ROB14(), .ROB15(), .ROB16(), .ROB17(),
    .ROC0(), .ROC1(), .ROC2(), .ROC3(), .ROC4(), .ROC5(), .ROC6(), .ROC7(), .ROC8(), .ROC9(), .ROC10(), .ROC11(), .ROC12(), .ROC13(), .ROC14(), .ROC15(), .ROC16(), .ROC17(),
    .P0(p_registered[0]), .P1(p_registered[1]), .P2(p_registered[2]), .P3(p_registered[3]), .P4(p_registered[4]), .P5(p_registered[5]), .P6(p_registered[6]), .P7(p_registered[7]), .P8(p_registered[8]), .P9(p_registered[9]), .P10(p_registered[10]), .P11(p_registered[11]), .P12(p_registered[12]), .P13(p_registered[13]), .P14(p_registered[14]), .P15(p_registered[15]), .P16(p_registered[16]), .P17(p_registered[17]), .P18(p_registered[18]), .P19(p_registered[19]), .P20(p_registered[20]), .P21(p_registered[21]), .P22(p_registered[22]), .P23(p_registered[23]), .P24(p_registered[24]), .P25(p_registered[25]), .P26(p_registered[26]), .P27(p_registered[27]), .P28(p_registered[28]), .P29(p_registered[29]), .P30(p_registered[30]), .P31(p_registered[31]), .P32(p_registered[32]), .P33(p_registered[33]), .P34(p_registered[34]), .P35(p_registered[35]),
    .SIGNEDP());

  function automatic logic [35:0] product(logic [17:0] x, logic [17:0] y, logic sx, logic sy);
    logic signed [37:0] wide;
    wide = $signed({sx & x[17], x}) * $signed({sy & y[17], y});
    return wide[35:0];
  endfunction

  logic [35:0] history [2];

  initial begin
    for (int i = 0; i < 2000; i++) begin
      @(negedge clk);
      a = 18'($urandom);
      b = 18'($urandom);
      if (i < 8) begin
        a = (i % 2) ? 18'h20000 : 18'h3FFFF;
        b = (i / 2 % 2) ? 18'h20000 : 18'h1FFFF;
      end
      signed_a = i[2];
      signed_b = i[3];
      #1;
      if (p_direct !== product(a, b, signed_a, signed_b)) begin
        errors++;
        if (errors < 10) $display("%h x %h (%b%b): %h", a, b, signed_a, signed_b, p_direct);
      end
      // Input and output registers: the product of the operands two edges back
      if (i >= 2 && p_registered !== history[1]) begin
        errors++;
        if (errors < 10) $display("registered %h, expected %h", p_registered, history[1]);
      end
      history[1] = history[0];
      history[0] = product(a, b, signed_a, signed_b);
    end
    reset = 1'b1;
    @(negedge clk);
    if (p_registered !== '0) errors++;
    if (errors == 0) $display("multiplier_tb: PASS");
    else $fatal(1, "multiplier_tb: FAIL, %0d errors", errors);
    $finish;
  end
endmodule
