// Bond pad in the chip netlist, for simulation: metal only, no function
module bondpad_70x70 (
  inout pad
);
endmodule
