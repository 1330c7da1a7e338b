module list_buffer (
    input  logic         clock,
    input  logic         reset_n,
    input  logic         scan_en,
    input  logic         list_write,
    input  logic [191:0] list_data,
    input  logic         read_request,
    input  logic [7:0]   read_address,
    output logic [63:0]  read_data,
    output logic         read_valid,
    input  logic [14:0]  bist_bus,
    output logic         bist_fail
);

    logic         list_clock;
    logic [191:0] list_held;
    logic         write_active;
    logic         write_active_next;
    logic [1:0]   write_word;
    logic [7:0]   list_address;
    logic [63:0]  write_data;
    logic         read_pending;
    logic [7:0]   read_address_held;
    logic         read_issue;
    logic         read_issue_next;
    logic         read_stage_b;
    logic         read_stage_c;
    logic         clock_enable;
    logic         sram_clock;
    logic [63:0]  sram_read_data;
    logic [63:0]  read_register;
    logic         read_output_enable;
    logic         read_output_clock;
    logic         bist_active;
    logic         collar_clock;
    logic         bist_enable;
    logic         bist_access;
    logic         bist_write;
    logic         bist_read;
    logic [7:0]   bist_address;
    logic [63:0]  bist_write_data;

    // list held for its three word writes
    clock_gate u_list_clock_gate (
        .clock      (clock),
        .enable     (list_write),
        .test_enable(scan_en),
        .gated_clock(list_clock)
    );

    always_ff @(posedge list_clock or negedge reset_n) begin
        if (!reset_n) begin
            list_held <= '0;
        end else begin
            list_held <= list_data;
        end
    end

    always_comb begin
        case (write_word)
            2'd0:    write_data = list_held[191:128];
            2'd1:    write_data = list_held[127:64];
            default: write_data = list_held[63:0];
        endcase
    end

    // a write keeps the port for its three words, and a read waits behind it
    assign write_active_next = list_write | (write_active & (write_word != 2'd2));
    assign read_issue_next   = read_pending & ~write_active_next;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            write_active      <= 1'b0;
            write_word        <= '0;
            list_address      <= '0;
            read_pending      <= 1'b0;
            read_address_held <= '0;
            read_issue        <= 1'b0;
            read_stage_b      <= 1'b0;
            read_stage_c      <= 1'b0;
            read_valid        <= 1'b0;
            clock_enable      <= 1'b0;
        end else begin
            write_active <= write_active_next;
            if (list_write) begin
                write_word <= '0;
            end else if (write_active) begin
                write_word <= write_word + 2'd1;
            end
            // 85 lists of three words fill addresses 0 to 254
            if (write_active) begin
                list_address <= (list_address == 8'd254) ? 8'd0 : list_address + 8'd1;
            end
            read_pending <= read_request | (read_pending & ~read_issue_next);
            if (read_request) begin
                read_address_held <= read_address;
            end
            read_issue   <= read_issue_next;
            read_stage_b <= read_issue;
            read_stage_c <= read_stage_b;
            read_valid   <= read_stage_c;
            clock_enable <= write_active_next | read_issue_next | read_issue;
        end
    end

    // sram with its collar
    clock_gate u_sram_clock_gate (
        .clock      (clock),
        .enable     (clock_enable | bist_active),
        .test_enable(scan_en),
        .gated_clock(sram_clock)
    );

    sram_256x64 u_sram (
        .clock          (sram_clock),
        .enable         (write_active | read_issue),
        .write          (write_active),
        .address        (write_active ? list_address : read_address_held),
        .write_data     (write_data),
        .read_data      (sram_read_data),
        .bist_enable    (bist_enable),
        .bist_access    (bist_access),
        .bist_write     (bist_write),
        .bist_read      (bist_read),
        .bist_address   (bist_address),
        .bist_write_data(bist_write_data)
    );

    always_ff @(posedge sram_clock or negedge reset_n) begin
        if (!reset_n) begin
            read_register <= '0;
        end else begin
            read_register <= sram_read_data;
        end
    end

    // the collar's own gate, opened by the bus's mode bit as in the lanes
    clock_gate u_collar_gate (
        .clock      (clock),
        .enable     (bist_bus[14] | bist_active),
        .test_enable(scan_en),
        .gated_clock(collar_clock)
    );

    mbist_collar #(
        .WIDTH(64)
    ) u_collar (
        .clock               (collar_clock),
        .reset_n             (reset_n),
        .bist_bus            (bist_bus),
        .read_data           (read_register),
        .active              (bist_active),
        .sram_bist_enable    (bist_enable),
        .sram_bist_access    (bist_access),
        .sram_bist_write     (bist_write),
        .sram_bist_read      (bist_read),
        .sram_bist_address   (bist_address),
        .sram_bist_write_data(bist_write_data),
        .fail                (bist_fail)
    );

    // read data, zero outside read_valid
    assign read_output_enable = read_stage_c | read_valid;

    clock_gate u_read_output_clock_gate (
        .clock      (clock),
        .enable     (read_output_enable),
        .test_enable(scan_en),
        .gated_clock(read_output_clock)
    );

    always_ff @(posedge read_output_clock or negedge reset_n) begin
        if (!reset_n) begin
            read_data <= '0;
        end else if (read_stage_c) begin
            read_data <= read_register;
        end else begin
            read_data <= '0;
        end
    end

endmodule
