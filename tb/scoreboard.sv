// =============================================================================
// scoreboard.sv : compares taken rows with the case sets
// =============================================================================

module scoreboard
  import gemm_pkg::*;
  import bench_pkg::*;
(
  input  logic clk
);

  function automatic string row_name(kept_t row);
    return $sformatf("row %0d (%s %0d%s)", row.id, set_name(int'(row.source.row.set)), row.source.row.index,
                     row.source.row.nan ? ", NaN scale" : "");
  endfunction

  function automatic void compare(kept_t row);
    logic [131:0] expected;
    logic [2:0]   outcome;
    bit           allowed;
    bit           faulted;

    expected = row_expected(row.source.row);
    outcome = 3'(expected[131:128]);

    // outcome
    faulted = row.outcome == MISS || row.outcome == KEPT_MISS;
    if (outcome == UNCHECKED) begin
      allowed = row.outcome == UNCHECKED;
    end else begin
      case (fault_policy)
        FAULTS_NONE:     allowed = row.outcome == outcome;
        FAULTS_POSSIBLE: allowed = row.outcome == PASS || faulted;
        default:         allowed = faulted;
      endcase
    end
    check(allowed, $sformatf("%s outcome %0d, expected %0d with fault policy %s",
                             row_name(row), row.outcome, outcome, fault_policy.name()));

    // results
    if (!faulted || fault_data_intact) begin
      rows_compared++;
      check(row.data == expected[127:0],
            $sformatf("%s results %h, expected %h", row_name(row), row.data, expected[127:0]));
    end

    // panel
    check(row.source.panel == int'(row.source.row.set),
          $sformatf("%s was accepted with panel %0d", row_name(row), row.source.panel));
  endfunction

  always @(posedge clk) begin
    while (kept_rows.size() > 0) begin
      compare(kept_rows.pop_front());
    end
  end

endmodule
