(* blackbox *)
module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);
endmodule

(* blackbox *)
module TIEHIx1_ASAP7_75t_R (
  output H
);
endmodule

(* blackbox *)
module TIELOx1_ASAP7_75t_R (
  output L
);
endmodule
