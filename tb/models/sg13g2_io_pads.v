// Behavioural models of the kit's pad cells that the chip uses, for simulation.
// The kit's own models declare every pad pin inout, which the simulator takes
// as a possible driver of the chip's input ports and refuses; here an input
// pad's pin is an input and an output pad's pin an output.

module sg13g2_IOPadIn (iovdd, iovss, vdd, vss, pad, p2c);
  inout iovdd;
  inout iovss;
  inout vdd;
  inout vss;
  input pad;
  output p2c;

  assign p2c = pad;

endmodule

module sg13g2_IOPadOut16mA (iovdd, iovss, vdd, vss, pad, c2p);
  inout iovdd;
  inout iovss;
  inout vdd;
  inout vss;
  output pad;
  input c2p;

  assign pad = c2p;

endmodule

module sg13g2_IOPadVdd (iovdd, iovss, vdd, vss);
  inout iovdd;
  inout iovss;
  inout vdd;
  inout vss;
endmodule

module sg13g2_IOPadVss (iovdd, iovss, vdd, vss);
  inout iovdd;
  inout iovss;
  inout vdd;
  inout vss;
endmodule

module sg13g2_IOPadIOVdd (iovdd, iovss, vdd, vss);
  inout iovdd;
  inout iovss;
  inout vdd;
  inout vss;
endmodule

module sg13g2_IOPadIOVss (iovdd, iovss, vdd, vss);
  inout iovdd;
  inout iovss;
  inout vdd;
  inout vss;
endmodule
