`timescale 1ns / 1ps

module power_window;

    rosetown_tb bench ();

    // start of every list frame, for the choice of a steady workload window
    int lists = 0;
    logic first_word = 0;

    always @(negedge bench.core_clk) begin
        first_word <= bench.tx_ctrl[1] & ~bench.tx_ctrl[2];
        if (bench.tx_ctrl[1] && !bench.tx_ctrl[2] && !first_word) begin
            $display("WINDOW list %0d at %0d ps", lists, $rtoi($realtime * 1000.0));
            lists++;
        end
    end

    // lane 0's pipeline gate held open
    // With +idle_gate_open the enable pin of the gate is forced high while the receive bus is quiet, which covers the
    // idle window, so that the check can be seen to fail on an idle window with a running gated tree.
    initial if ($test$plusargs("idle_gate_open")) begin
        @(negedge bench.rx_noise);
        force bench.dut.\u_core.g_lane[0].u_lane.u_pipeline_gate.u_cell .GATE = 1'b1;
        $display("FORCE u_core.g_lane[0].u_lane.u_pipeline_gate open at %0d ps", $rtoi($realtime * 1000.0));
        @(posedge bench.rx_noise);
        release bench.dut.\u_core.g_lane[0].u_lane.u_pipeline_gate.u_cell .GATE;
    end

endmodule
