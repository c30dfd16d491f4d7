// Revision bits, each driven by its own pair of tie cells.
module cfar_revision #(
  parameter [15:0] VALUE = 16'd0
) (
  output wire [15:0] revision
);

  genvar i;

  // Both cells of a pair are kept, so that a metal-only change can move a bit to the other cell.
  generate
    for (i = 0; i < 16; i = i + 1) begin : pair
      wire high;
      wire low;

      (* keep *) TIEHIx1_ASAP7_75t_R tie_high (
        .H (high)
      );

      (* keep *) TIELOx1_ASAP7_75t_R tie_low (
        .L (low)
      );

      assign revision[i] = VALUE[i] ? high : low;
    end
  endgenerate

endmodule
