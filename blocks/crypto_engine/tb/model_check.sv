// Reference model check

module model_check;

  initial begin
    int mismatches;

    $display("checking the reference model on the published vectors");
    mismatches = ce_gcm_model::gcm_reference::self_check();
    if (mismatches == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d mismatches", mismatches);
    $finish;
  end

endmodule
