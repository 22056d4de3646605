// Revision number held by tie cells, so that a metal and via change can set any value.
module knn_revision #(
  parameter logic [7:0] VALUE = 8'h03
) (
  output logic [7:0] revision
);

  // Each bit has a high and a low tie cell side by side, and only metal chooses which of the two drives it. The
  // other cell stays unloaded.
  for (genvar index = 0; index < 8; index++) begin : g_bit
    logic high;
    logic low;

    TIEHIx1_ASAP7_75t_R u_high (.H(high));
    TIELOx1_ASAP7_75t_R u_low (.L(low));

    assign revision[index] = VALUE[index] ? high : low;
  end

endmodule
