// Stand-in testbench for the vtest.sh verdict check
module tb_vtest;
  string mode;
  initial begin
    if (!$value$plusargs("mode=%s", mode)) mode = "pass";
    #10;
    case (mode)
      "pass": $display("RESULT PASS checks=1");
      "abort": begin
        $display("CHECK FAIL planted before the abort");
        assert (0) else $fatal(1, "planted abort");
      end
      "quiet_abort": assert (0) else $fatal(1, "planted abort");
      "many": begin
        for (int i = 0; i < 20000; i++) $display("CHECK FAIL planted %0d", i);
        $display("RESULT FAIL checks=20000 failures=20000");
      end
      "none": $display("RESULT PASS checks=0");
      default: $fatal(1, "unknown mode %s", mode);
    endcase
    $finish;
  end
endmodule
