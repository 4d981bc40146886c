// check rules
localparam integer LOW = 0;
localparam integer HIGH = 1;
localparam integer KNOWN = 2;

integer checks = 0;
integer failures = 0;

task check(input string name, input value, input integer rule);
  begin
    checks = checks + 1;
    if ((value !== 1'b0 && value !== 1'b1) || (rule == LOW && value !== 1'b0)
        || (rule == HIGH && value !== 1'b1)) begin
      failures = failures + 1;
      if (failures <= 20)
        $display("reset_sim: %0.1f ns: %0s is %b, expected %0s", $realtime, name, value,
                 rule == LOW ? "0" : rule == HIGH ? "1" : "0 or 1");
    end
  end
endtask

task stop(input string reason);
  begin
    $display("reset_sim: %0.1f ns: %0s", $realtime, reason);
    $display("reset_sim fail: stopped, %0d of %0d checks failed", failures, checks);
    $fatal(1);
  end
endtask

task conclude;
  begin
    if (checks == 0)
      stop("no output was checked");
    if (failures != 0) begin
      $display("reset_sim fail: %0d of %0d checks failed", failures, checks);
      $fatal(1);
    end
    $display("reset_sim pass: %0d checks", checks);
    $finish;
  end
endtask
