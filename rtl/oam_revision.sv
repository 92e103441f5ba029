// Revision byte of the ID register
//
// Each bit of the byte is a constant that synthesis keeps behind this module's ports, so that the layout
// takes it from a tie cell of its own and the read multiplexer reads it as a signal. A new revision of the
// byte is then a change of metal at those tie cells (specification, Spare cells and metal revisions).

module oam_revision #(
  parameter logic [7:0] VALUE = 8'h00
) (
  output logic [7:0] value
);

  assign value = VALUE;

endmodule
