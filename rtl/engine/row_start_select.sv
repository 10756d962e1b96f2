// =============================================================================
// row_start_select.sv : late select of the replay control's next state
// =============================================================================

module row_start_select #(
  parameter int WIDTH = 1
) (
  input  logic             row_start,
  input  logic [WIDTH-1:0] without_row,
  input  logic [WIDTH-1:0] with_row,
  output logic [WIDTH-1:0] selected
);

  assign selected = row_start ? with_row : without_row;

endmodule
