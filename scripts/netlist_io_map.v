// TRELLIS_IO back to the IB, OB and BB models, for netlist simulation under Verilator
module TRELLIS_IO (inout B, input I, input T, output O);
  parameter DIR = "INPUT";
  generate
    if (DIR == "INPUT") begin
      IB _TECHMAP_REPLACE_ (.I(B), .O(O));
    end else if (DIR == "OUTPUT") begin
      OB _TECHMAP_REPLACE_ (.I(I), .O(B));
    end else begin
      BB _TECHMAP_REPLACE_ (.I(I), .T(T), .O(O), .B(B));
    end
  endgenerate
endmodule
