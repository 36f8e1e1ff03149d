// Bond pad in the chip netlist, for simulation: metal only, no function. Its
// one pin is an input, as in its LEF: the pad cell beside it drives or reads it.
module bondpad_70x70 (
  input pad
);
endmodule
