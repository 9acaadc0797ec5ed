`timescale 1ns/1ps

package voq_tb_pkg;

    int error_count = 0;
    int error_limit = 20;
    bit stop_requested = 1'b0;

    // Errors are counted and the run ends with BENCH FAIL once the limit is reached
    function automatic void report_error(string message);
        error_count++;
        $display("ERROR %t: %s", $realtime, message);
        if (error_count >= error_limit)
            stop_requested = 1'b1;
    endfunction

    function automatic void note(string message);
        $display("NOTE  %t: %s", $realtime, message);
    endfunction

    // Each process draws from its own generator, so that a run gives the same stimulus in every simulator
    class voq_random;

        bit [63:0] state;

        function new(int stream);
            int seed = 0;
            void'($value$plusargs("seed=%d", seed));
            state = 64'h9E37_79B9_7F4A_7C15 ^ {32'(seed), 32'(stream)};
            repeat (4)
                void'(next());
        endfunction

        // xorshift64*
        function int unsigned next();
            state = state ^ (state >> 12);
            state = state ^ (state << 25);
            state = state ^ (state >> 27);
            return 32'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
        endfunction

        function int range(int low, int high);
            return low + int'(next() % (high - low + 1));
        endfunction

        function bit chance(int percent);
            return int'(next() % 100) < percent;
        endfunction

        function logic [255:0] beat_data();
            logic [255:0] value;
            for (int i = 0; i < 8; i++)
                value[32 * i +: 32] = next();
            return value;
        endfunction

    endclass

    // Checks kept out of the tasks, since Verilator copies a task's body into every place that calls it
    class voq_checks;

        static function bit access_result(bit write, logic [11:0] address, logic [31:0] data, bit completed,
                                          bit error, bit expected_error);
            string what = write ? $sformatf("write of 0x%08h to 0x%03h", data, address)
                                : $sformatf("read of 0x%03h", address);
            if (!completed) begin
                report_error($sformatf("APB %s did not complete", what));
                return 1'b0;
            end
            if (error != expected_error)
                report_error($sformatf("APB %s: pslverr %b, expected %b", what, error, expected_error));
            return !error;
        endfunction

        static function void register_value(logic [11:0] address, logic [31:0] value, logic [31:0] expected,
                                            logic [31:0] mask, string what);
            if ((value & mask) !== (expected & mask))
                report_error($sformatf("register 0x%03h%s reads 0x%08h, expected 0x%08h (mask 0x%08h)", address, what,
                                       value, expected, mask));
        endfunction

    endclass

endpackage
