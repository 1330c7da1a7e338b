module RM_IHPSG13_1P_256x64_c2_bm_bist (
    input  logic        A_CLK,
    input  logic        A_MEN,
    input  logic        A_WEN,
    input  logic        A_REN,
    input  logic [7:0]  A_ADDR,
    input  logic [63:0] A_DIN,
    input  logic        A_DLY,
    output logic [63:0] A_DOUT,
    input  logic [63:0] A_BM,
    input  logic        A_BIST_CLK,
    input  logic        A_BIST_EN,
    input  logic        A_BIST_MEN,
    input  logic        A_BIST_WEN,
    input  logic        A_BIST_REN,
    input  logic [7:0]  A_BIST_ADDR,
    input  logic [63:0] A_BIST_DIN,
    input  logic [63:0] A_BIST_BM
);

    logic         macro_clock;
    logic         memory_enable;
    logic         write_enable;
    logic         read_enable;
    logic [7:0]   address;
    logic [63:0]  data;
    logic [63:0]  mask;
    logic [139:0] access;
    logic [139:0] access_seen = '0;
    logic [63:0]  read_port;

    // port selection as in the kit model
    assign macro_clock   = A_BIST_EN ? A_BIST_CLK : A_CLK;
    assign memory_enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
    assign write_enable  = A_BIST_EN ? A_BIST_WEN : A_WEN;
    assign read_enable   = A_BIST_EN ? A_BIST_REN : A_REN;
    assign address       = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    assign data          = A_BIST_EN ? A_BIST_DIN : A_DIN;
    assign mask          = A_BIST_EN ? A_BIST_BM : A_BM;

    // pins that decide the access, others masked
    assign access = {A_DLY,
                     memory_enable,
                     memory_enable & write_enable,
                     memory_enable & read_enable,
                     (memory_enable & (write_enable | read_enable)) ? address : 8'd0,
                     (memory_enable & write_enable) ? data : 64'd0,
                     (memory_enable & write_enable) ? mask : 64'd0};

    // last access taken, compared between the two designs
    always_ff @(posedge macro_clock) begin
        access_seen <= access;
    end

    // read data is joined to a free input shared by both designs
    assign A_DOUT = read_port;

endmodule
