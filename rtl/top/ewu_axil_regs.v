// AXI4-Lite register bank

module ewu_axil_regs (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [11:0] s_axil_awaddr,
    input  wire        s_axil_awvalid,
    output wire        s_axil_awready,
    input  wire [31:0] s_axil_wdata,
    input  wire [3:0]  s_axil_wstrb,
    input  wire        s_axil_wvalid,
    output wire        s_axil_wready,
    output wire [1:0]  s_axil_bresp,
    output wire        s_axil_bvalid,
    input  wire        s_axil_bready,
    input  wire [11:0] s_axil_araddr,
    input  wire        s_axil_arvalid,
    output wire        s_axil_arready,
    output wire [31:0] s_axil_rdata,
    output wire [1:0]  s_axil_rresp,
    output wire        s_axil_rvalid,
    input  wire        s_axil_rready,
    output reg         irq,
    input  wire        busy,
    input  wire        done,
    input  wire        aborted,
    input  wire        done_event,
    output wire        start_write,
    output reg         cfg_mode,
    output reg         cfg_fmt_a,
    output reg         cfg_fmt_b,
    output reg  [1:0]  cfg_out_fmt,
    output reg  [31:0] cfg_alpha,
    output reg  [31:0] cfg_blocks
);

    localparam ID_VALUE = 32'h45575531;
    localparam ALPHA_RESET = 32'h3F800000;

    localparam ADDR_ID = 10'h000;
    localparam ADDR_CONTROL = 10'h001;
    localparam ADDR_STATUS = 10'h002;
    localparam ADDR_CONFIG = 10'h003;
    localparam ADDR_ALPHA = 10'h004;
    localparam ADDR_BLOCKS = 10'h005;
    localparam ADDR_IRQ_ENABLE = 10'h006;
    localparam ADDR_IRQ_STATUS = 10'h007;

    reg        write_ready;
    reg        write_resp;
    reg        read_ready;
    reg        read_resp;
    reg [31:0] read_data;
    reg        irq_enable;
    reg        irq_status;
    reg [31:0] read_value;

    // accept writes
    wire       write_fire = write_ready & s_axil_awvalid & s_axil_wvalid;
    wire [9:0] write_word = s_axil_awaddr[11:2];

    always @(posedge clk) begin
        if (!rst_n)
            write_ready <= 1'b0;
        else
            write_ready <= s_axil_awvalid & s_axil_wvalid & ~write_resp & ~write_ready;
    end

    always @(posedge clk) begin
        if (!rst_n)
            write_resp <= 1'b0;
        else if (write_fire)
            write_resp <= 1'b1;
        else if (s_axil_bready)
            write_resp <= 1'b0;
    end

    // decode writes
    wire write_byte0 = write_fire & s_axil_wstrb[0];
    assign start_write = write_byte0 & (write_word == ADDR_CONTROL) & s_axil_wdata[0];
    wire irq_clear = write_byte0 & (write_word == ADDR_IRQ_STATUS) & s_axil_wdata[0];

    always @(posedge clk) begin
        if (!rst_n) begin
            cfg_mode <= 1'b0;
            cfg_fmt_a <= 1'b0;
            cfg_fmt_b <= 1'b0;
            cfg_out_fmt <= 2'd0;
        end else if (write_byte0 & (write_word == ADDR_CONFIG)) begin
            cfg_mode <= s_axil_wdata[0];
            cfg_fmt_a <= s_axil_wdata[1];
            cfg_fmt_b <= s_axil_wdata[2];
            cfg_out_fmt <= s_axil_wdata[5:4];
        end
    end

    // write ALPHA and BLOCKS by byte lane
    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_byte
            always @(posedge clk) begin
                if (!rst_n)
                    cfg_alpha[8*b+7:8*b] <= ALPHA_RESET[8*b+7:8*b];
                else if (write_fire & s_axil_wstrb[b] & (write_word == ADDR_ALPHA))
                    cfg_alpha[8*b+7:8*b] <= s_axil_wdata[8*b+7:8*b];
            end

            always @(posedge clk) begin
                if (!rst_n)
                    cfg_blocks[8*b+7:8*b] <= 8'd0;
                else if (write_fire & s_axil_wstrb[b] & (write_word == ADDR_BLOCKS))
                    cfg_blocks[8*b+7:8*b] <= s_axil_wdata[8*b+7:8*b];
            end
        end
    endgenerate

    // update the interrupt
    // A done event wins over a clear in the same cycle.
    always @(posedge clk) begin
        if (!rst_n) begin
            irq_enable <= 1'b0;
            irq_status <= 1'b0;
            irq <= 1'b0;
        end else begin
            if (write_byte0 & (write_word == ADDR_IRQ_ENABLE))
                irq_enable <= s_axil_wdata[0];
            irq_status <= done_event | (irq_status & ~irq_clear);
            irq <= irq_status & irq_enable;
        end
    end

    // accept reads
    wire read_fire = read_ready & s_axil_arvalid;

    always @(posedge clk) begin
        if (!rst_n)
            read_ready <= 1'b0;
        else
            read_ready <= s_axil_arvalid & ~read_resp & ~read_ready;
    end

    always @(posedge clk) begin
        if (!rst_n)
            read_resp <= 1'b0;
        else if (read_fire)
            read_resp <= 1'b1;
        else if (s_axil_rready)
            read_resp <= 1'b0;
    end

    // select read data
    // A read samples the registers before a write of the same cycle takes effect.
    always @(*) begin
        case (s_axil_araddr[11:2])
            ADDR_ID:         read_value = ID_VALUE;
            ADDR_STATUS:     read_value = {29'd0, aborted, done, busy};
            ADDR_CONFIG:     read_value = {26'd0, cfg_out_fmt, 1'b0, cfg_fmt_b, cfg_fmt_a, cfg_mode};
            ADDR_ALPHA:      read_value = cfg_alpha;
            ADDR_BLOCKS:     read_value = cfg_blocks;
            ADDR_IRQ_ENABLE: read_value = {31'd0, irq_enable};
            ADDR_IRQ_STATUS: read_value = {31'd0, irq_status};
            default:         read_value = 32'd0;
        endcase
    end

    always @(posedge clk) begin
        if (read_fire)
            read_data <= read_value;
    end

    assign s_axil_awready = write_ready & rst_n;
    assign s_axil_wready = write_ready & rst_n;
    assign s_axil_bresp = 2'b00;
    assign s_axil_bvalid = write_resp & rst_n;
    assign s_axil_arready = read_ready & rst_n;
    assign s_axil_rdata = read_data;
    assign s_axil_rresp = 2'b00;
    assign s_axil_rvalid = read_resp & rst_n;

endmodule
