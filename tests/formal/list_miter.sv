module list_miter (
    input logic         clock,
    input logic         reset_n,
    input logic         list_write,
    input logic [191:0] list_data,
    input logic         read_request,
    input logic [7:0]   read_address,
    input logic [14:0]  bist_bus
);

    logic [63:0] ungated_read_data,  gated_read_data;
    logic        ungated_read_valid, gated_read_valid;
    logic        ungated_bist_fail,  gated_bist_fail;

    // joined to the sram models after flattening
    logic [63:0]  sram_data;
    logic [139:0] ungated_access, gated_access;
    logic         ungated_sram_clock, gated_sram_clock;

    list_buffer_ungated ungated (
        .clock       (clock),
        .reset_n     (reset_n),
        .scan_en     (1'b0),
        .list_write  (list_write),
        .list_data   (list_data),
        .read_request(read_request),
        .read_address(read_address),
        .read_data   (ungated_read_data),
        .read_valid  (ungated_read_valid),
        .bist_bus    (bist_bus),
        .bist_fail   (ungated_bist_fail)
    );

    list_buffer gated (
        .clock       (clock),
        .reset_n     (reset_n),
        .scan_en     (1'b0),
        .list_write  (list_write),
        .list_data   (list_data),
        .read_request(read_request),
        .read_address(read_address),
        .read_data   (gated_read_data),
        .read_valid  (gated_read_valid),
        .bist_bus    (bist_bus),
        .bist_fail   (gated_bist_fail)
    );

    proof_clock clock_rules (
        .clock  (clock),
        .reset_n(reset_n)
    );

`ifndef FREE_BUS
    bist_bus_rule bus_rule (
        .clock   (clock),
        .reset_n (reset_n),
        .bist_bus(bist_bus)
    );
`endif

    // outputs
    always @* begin
        read_data_equal:  assert (ungated_read_data == gated_read_data);
        read_valid_equal: assert (ungated_read_valid == gated_read_valid);
        bist_fail_equal:  assert (ungated_bist_fail == gated_bist_fail);
    end

    // sram clock and access
    always @* begin
        sram_clock_equal: assert (ungated_sram_clock == gated_sram_clock);
        access_equal:     assert (ungated_access == gated_access);
    end

    // reachability
    always @* begin
        if (reset_n) begin
            read_seen: cover (gated_read_valid && (gated_read_data != 64'd0));
            fail_seen: cover (gated_bist_fail);
        end
    end

endmodule
