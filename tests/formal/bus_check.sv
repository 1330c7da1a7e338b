module bus_check (
    input logic        clock,
    input logic        reset_n,
    input logic        start,
    input logic        grant,
    input logic [12:0] fails
);

    logic [14:0] bist_bus;

    mbist #(
        .NUM_LANES(8)
    ) u_mbist (
        .clock    (clock),
        .reset_n  (reset_n),
        .scan_en  (1'b0),
        .start    (start),
        .request  (),
        .grant    (grant),
        .running  (),
        .done     (),
        .fail_any (),
        .fails    (fails),
        .bist_bus (bist_bus),
        .bist_done(),
        .status   ()
    );

    proof_clock clock_rules (
        .clock  (clock),
        .reset_n(reset_n)
    );

    bist_bus_rule #(
        .CHECK(1'b1)
    ) bus_rule (
        .clock   (clock),
        .reset_n (reset_n),
        .bist_bus(bist_bus)
    );

    // first access of a test
    always @* begin
        if (reset_n) begin
            access_seen: cover (bist_bus[13]);
        end
    end

endmodule
