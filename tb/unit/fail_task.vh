    // Counts a failure and prints the first twenty
    task fail;
        input [8*80-1:0] message;
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("FAIL %0t: %0s", $time, message);
        end
    endtask
