module proof_clock (
    input logic clock,
    input logic reset_n
);

    logic [1:0] step = '0;
    logic       clock_previous;

    always @($global_clock) begin
        clock_previous <= clock;
        if (step != 2'd3) begin
            step <= step + 2'd1;
        end
    end

    // clock starts low and toggles every step, reset over the first rising edge
    always @* begin
        if (step == 2'd0) begin
            assume (!clock);
        end else begin
            assume (clock != clock_previous);
        end
        if (step != 2'd3) begin
            assume (!reset_n);
        end
    end

endmodule

module bist_bus_rule #(
    parameter bit CHECK = 1'b0
) (
    input logic        clock,
    input logic        reset_n,
    input logic [14:0] bist_bus
);

    logic [1:0] mode_owed;
    logic       mode_kept;

    // an access keeps the mode bit set for two more cycles
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            mode_owed <= '0;
        end else if (|bist_bus[13:0]) begin
            mode_owed <= 2'd2;
        end else if (mode_owed != 2'd0) begin
            mode_owed <= mode_owed - 2'd1;
        end
    end

    assign mode_kept = bist_bus[14] | ~((|bist_bus[13:0]) | (mode_owed != 2'd0));

    // the bus is sampled in the low phase before a rising edge
    always @* begin
        if (reset_n && !clock) begin
            if (CHECK) begin
                mode_kept_checked: assert (mode_kept);
            end else begin
                mode_kept_assumed: assume (mode_kept);
            end
        end
    end

endmodule
