// Lachute-EWU top

module ewu_top (
    input  wire         core_clk,
    input  wire         fabric_clk,
    input  wire         core_rst_n,
    input  wire         fabric_rst_n,
    input  wire [263:0] s_axis_a_tdata,
    input  wire         s_axis_a_tvalid,
    output wire         s_axis_a_tready,
    input  wire [263:0] s_axis_b_tdata,
    input  wire         s_axis_b_tvalid,
    output wire         s_axis_b_tready,
    output wire [263:0] m_axis_tdata,
    output wire         m_axis_tvalid,
    output wire         m_axis_tlast,
    input  wire         m_axis_tready,
    input  wire [11:0]  s_axil_awaddr,
    input  wire         s_axil_awvalid,
    output wire         s_axil_awready,
    input  wire [31:0]  s_axil_wdata,
    input  wire [3:0]   s_axil_wstrb,
    input  wire         s_axil_wvalid,
    output wire         s_axil_wready,
    output wire [1:0]   s_axil_bresp,
    output wire         s_axil_bvalid,
    input  wire         s_axil_bready,
    input  wire [11:0]  s_axil_araddr,
    input  wire         s_axil_arvalid,
    output wire         s_axil_arready,
    output wire [31:0]  s_axil_rdata,
    output wire [1:0]   s_axil_rresp,
    output wire         s_axil_rvalid,
    input  wire         s_axil_rready,
    output wire         irq,
    input  wire         scan_en,
    input  wire         scan_mode,
    input  wire [10:0]  scan_in,
    output wire [10:0]  scan_out
);

    // synchronize resets
    wire         core_rst_sync_n;
    wire         fabric_rst_sync_n;

    ewu_reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (core_rst_sync_n)
    );

    ewu_reset_sync u_fabric_reset (
        .clk       (fabric_clk),
        .rst_n_in  (fabric_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (fabric_rst_sync_n)
    );

    // connect the register bank and fabric job control
    wire         start_write;
    wire         cfg_mode;
    wire         cfg_fmt_a;
    wire         cfg_fmt_b;
    wire [1:0]   cfg_out_fmt;
    wire [31:0]  cfg_alpha;
    wire [31:0]  cfg_blocks;
    wire         busy;
    wire         done;
    wire         aborted;
    wire         done_event;
    wire         start_req;
    wire         start_ack;
    wire         done_req;
    wire         done_ack;
    wire         snap_mode;
    wire         snap_fmt_a;
    wire         snap_fmt_b;
    wire [1:0]   snap_out_fmt;
    wire [31:0]  snap_alpha;
    wire [31:0]  snap_blocks;

    ewu_axil_regs u_axil_regs (
        .clk            (fabric_clk),
        .rst_n          (fabric_rst_sync_n),
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (s_axil_awready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wstrb   (s_axil_wstrb),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (s_axil_wready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (s_axil_bready),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (s_axil_arready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (s_axil_rready),
        .irq            (irq),
        .busy           (busy),
        .done           (done),
        .aborted        (aborted),
        .done_event     (done_event),
        .start_write    (start_write),
        .cfg_mode       (cfg_mode),
        .cfg_fmt_a      (cfg_fmt_a),
        .cfg_fmt_b      (cfg_fmt_b),
        .cfg_out_fmt    (cfg_out_fmt),
        .cfg_alpha      (cfg_alpha),
        .cfg_blocks     (cfg_blocks)
    );

    ewu_fabric_ctrl u_fabric_ctrl (
        .clk          (fabric_clk),
        .rst_n        (fabric_rst_sync_n),
        .start_write  (start_write),
        .cfg_mode     (cfg_mode),
        .cfg_fmt_a    (cfg_fmt_a),
        .cfg_fmt_b    (cfg_fmt_b),
        .cfg_out_fmt  (cfg_out_fmt),
        .cfg_alpha    (cfg_alpha),
        .cfg_blocks   (cfg_blocks),
        .start_ack    (start_ack),
        .done_req     (done_req),
        .core_rst_n   (core_rst_sync_n),
        .busy         (busy),
        .done         (done),
        .aborted      (aborted),
        .done_event   (done_event),
        .start_req    (start_req),
        .done_ack     (done_ack),
        .snap_mode    (snap_mode),
        .snap_fmt_a   (snap_fmt_a),
        .snap_fmt_b   (snap_fmt_b),
        .snap_out_fmt (snap_out_fmt),
        .snap_alpha   (snap_alpha),
        .snap_blocks  (snap_blocks)
    );

    // connect core job control
    wire         job_start;
    wire         job_end;
    wire         mode;
    wire         fmt_a;
    wire         fmt_b;
    wire [1:0]   out_fmt;
    wire [31:0]  alpha;
    wire [31:0]  blocks;

    ewu_job_ctrl u_job_ctrl (
        .clk          (core_clk),
        .rst_n        (core_rst_sync_n),
        .start_req    (start_req),
        .done_ack     (done_ack),
        .fabric_rst_n (fabric_rst_sync_n),
        .snap_mode    (snap_mode),
        .snap_fmt_a   (snap_fmt_a),
        .snap_fmt_b   (snap_fmt_b),
        .snap_out_fmt (snap_out_fmt),
        .snap_alpha   (snap_alpha),
        .snap_blocks  (snap_blocks),
        .job_end      (job_end),
        .start_ack    (start_ack),
        .done_req     (done_req),
        .job_start    (job_start),
        .mode         (mode),
        .fmt_a        (fmt_a),
        .fmt_b        (fmt_b),
        .out_fmt      (out_fmt),
        .alpha        (alpha),
        .blocks       (blocks)
    );

    // buffer operands
    wire         launch;
    wire         a_valid;
    wire [263:0] a_data;
    wire         a_last;
    wire         b_valid;
    wire [263:0] b_data;

    ewu_skid u_skid_a (
        .clk        (core_clk),
        .rst_n      (core_rst_sync_n),
        .scan_en    (scan_en),
        .job_start  (job_start),
        .job_blocks (blocks),
        .s_tdata    (s_axis_a_tdata),
        .s_tvalid   (s_axis_a_tvalid),
        .s_tready   (s_axis_a_tready),
        .pop        (launch),
        .head_valid (a_valid),
        .head_data  (a_data),
        .head_last  (a_last)
    );

    // Leave the B skid's last flag open, because it equals the A skid's.
    ewu_skid u_skid_b (
        .clk        (core_clk),
        .rst_n      (core_rst_sync_n),
        .scan_en    (scan_en),
        .job_start  (job_start),
        .job_blocks (blocks),
        .s_tdata    (s_axis_b_tdata),
        .s_tvalid   (s_axis_b_tvalid),
        .s_tready   (s_axis_b_tready),
        .pop        (launch),
        .head_valid (b_valid),
        .head_data  (b_data),
        .head_last  ()
    );

    // launch blocks
    wire         dispatch;
    wire [4:0]   launch_index;
    wire         launch_last;
    wire [511:0] col_op;
    wire [117:0] col_bc;
    wire [1:0]   col_rst;

    ewu_launch u_launch (
        .clk           (core_clk),
        .rst_n         (core_rst_sync_n),
        .scan_en       (scan_en),
        .a_valid       (a_valid),
        .a_data        (a_data),
        .a_last        (a_last),
        .b_valid       (b_valid),
        .b_data        (b_data),
        .credit_return (dispatch),
        .mode          (mode),
        .fmt_a         (fmt_a),
        .fmt_b         (fmt_b),
        .out_fmt       (out_fmt),
        .alpha         (alpha),
        .launch        (launch),
        .launch_index  (launch_index),
        .launch_last   (launch_last),
        .col_op        (col_op),
        .col_bc        (col_bc),
        .col_rst       (col_rst)
    );

    // dispatch shared exponents
    wire [14:0]  col0_chain;
    wire [14:0]  col1_chain;
    wire         pop_q;
    wire [7:0]   dispatch_x;
    wire         dispatch_last;
    wire [27:0]  col_x;

    ewu_xdispatch u_xdispatch (
        .clk          (core_clk),
        .rst_n        (core_rst_sync_n),
        .scan_en      (scan_en),
        .col0_chain   (col0_chain),
        .col1_chain   (col1_chain),
        .out_fmt      (out_fmt),
        .launch       (launch),
        .launch_index (launch_index),
        .launch_last  (launch_last),
        .pop_q        (pop_q),
        .dispatch        (dispatch),
        .dispatch_x      (dispatch_x),
        .dispatch_last   (dispatch_last),
        .col_x        (col_x)
    );

    // assemble each column's broadcast
    wire [74:0]  col0_bc_in = {scan_en, col_rst[0], col_x[13:0], col_bc[58:0]};
    wire [74:0]  col1_bc_in = {scan_en, col_rst[1], col_x[27:14], col_bc[117:59]};

    // capture and pack results
    wire [255:0] col_res;
    wire         beat_valid;
    wire [7:0]   beat_x;
    wire         beat_last;
    wire [255:0] beat_codes;
    wire [263:0] beat;

    ewu_capture u_capture (
        .clk        (core_clk),
        .rst_n      (core_rst_sync_n),
        .scan_en    (scan_en),
        .dispatch      (dispatch),
        .dispatch_x    (dispatch_x),
        .dispatch_last (dispatch_last),
        .col_res    (col_res),
        .beat_valid (beat_valid),
        .beat_x     (beat_x),
        .beat_last  (beat_last),
        .beat_codes (beat_codes)
    );

    ewu_packer u_packer (
        .out_fmt (out_fmt),
        .x       (beat_x),
        .codes   (beat_codes),
        .beat    (beat)
    );

    // queue output beats
    ewu_out_fifo u_out_fifo (
        .clk           (core_clk),
        .rst_n         (core_rst_sync_n),
        .scan_en       (scan_en),
        .write         (beat_valid),
        .write_data    (beat),
        .write_last    (beat_last),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tready (m_axis_tready),
        .pop_q         (pop_q),
        .pop_last_q    (job_end)
    );

    // Tie the top's own chains 8 to 10, which scan insertion stitches.
    assign scan_out[10:8] = 3'd0;

    // wire tile column 0
    wire [223:0] c0_r0_op;
    wire [74:0]  c0_r0_bc;
    wire [127:0] c0_r0_res;
    wire [14:0]  c0_r0_max;
    wire [3:0]   c0_r0_scan;
    wire [3:0]   c0_r0_ret;
    wire [223:0] c0_r1_op;
    wire [74:0]  c0_r1_bc;
    wire [127:0] c0_r1_res;
    wire [14:0]  c0_r1_max;
    wire [3:0]   c0_r1_scan;
    wire [3:0]   c0_r1_ret;
    wire [223:0] c0_r2_op;
    wire [74:0]  c0_r2_bc;
    wire [127:0] c0_r2_res;
    wire [14:0]  c0_r2_max;
    wire [3:0]   c0_r2_scan;
    wire [3:0]   c0_r2_ret;
    wire [223:0] c0_r3_op;
    wire [74:0]  c0_r3_bc;
    wire [127:0] c0_r3_res;
    wire [14:0]  c0_r3_max;
    wire [3:0]   c0_r3_scan;
    wire [3:0]   c0_r3_ret;
    wire [223:0] c0_r4_op;
    wire [74:0]  c0_r4_bc;
    wire [127:0] c0_r4_res;
    wire [14:0]  c0_r4_max;
    wire [3:0]   c0_r4_scan;
    wire [3:0]   c0_r4_ret;
    wire [223:0] c0_r5_op;
    wire [74:0]  c0_r5_bc;
    wire [127:0] c0_r5_res;
    wire [14:0]  c0_r5_max;
    wire [3:0]   c0_r5_scan;
    wire [3:0]   c0_r5_ret;
    wire [223:0] c0_r6_op;
    wire [74:0]  c0_r6_bc;
    wire [127:0] c0_r6_res;
    wire [14:0]  c0_r6_max;
    wire [3:0]   c0_r6_scan;
    wire [3:0]   c0_r6_ret;
    wire [127:0] c0_r7_res;
    wire [14:0]  c0_r7_max;
    wire [3:0]   c0_r7_scan;
    wire [3:0]   c0_r7_ret;

    ewu_tile u_tile_c0_r0 (
        .core_clk           (core_clk),
        .north_op_in        (col_op[255:0]),
        .south_op_out       (c0_r0_op),
        .north_bc_in        (col0_bc_in),
        .south_bc_out       (c0_r0_bc),
        .north_res_out      (c0_r0_res),
        .south_res_in       (c0_r1_res[111:0]),
        .north_max_out      (c0_r0_max),
        .south_max_in       (c0_r1_max),
        .south_chain_end    (1'b0),
        .north_scan_in      (scan_in[3:0]),
        .south_scan_out     (c0_r0_scan),
        .south_scan_ret_in  (c0_r1_ret),
        .north_scan_ret_out (c0_r0_ret)
    );

    // Tie slot 7 of rows 1 to 7 low, because nothing drives it from above.
    ewu_tile u_tile_c0_r1 (
        .core_clk           (core_clk),
        .north_op_in        ({32'd0, c0_r0_op}),
        .south_op_out       (c0_r1_op),
        .north_bc_in        (c0_r0_bc),
        .south_bc_out       (c0_r1_bc),
        .north_res_out      (c0_r1_res),
        .south_res_in       (c0_r2_res[111:0]),
        .north_max_out      (c0_r1_max),
        .south_max_in       (c0_r2_max),
        .south_chain_end    (1'b0),
        .north_scan_in      (c0_r0_scan),
        .south_scan_out     (c0_r1_scan),
        .south_scan_ret_in  (c0_r2_ret),
        .north_scan_ret_out (c0_r1_ret)
    );

    ewu_tile u_tile_c0_r2 (
        .core_clk           (core_clk),
        .north_op_in        ({32'd0, c0_r1_op}),
        .south_op_out       (c0_r2_op),
        .north_bc_in        (c0_r1_bc),
        .south_bc_out       (c0_r2_bc),
        .north_res_out      (c0_r2_res),
        .south_res_in       (c0_r3_res[111:0]),
        .north_max_out      (c0_r2_max),
        .south_max_in       (c0_r3_max),
        .south_chain_end    (1'b0),
        .north_scan_in      (c0_r1_scan),
        .south_scan_out     (c0_r2_scan),
        .south_scan_ret_in  (c0_r3_ret),
        .north_scan_ret_out (c0_r2_ret)
    );

    ewu_tile u_tile_c0_r3 (
        .core_clk           (core_clk),
        .north_op_in        ({32'd0, c0_r2_op}),
        .south_op_out       (c0_r3_op),
        .north_bc_in        (c0_r2_bc),
        .south_bc_out       (c0_r3_bc),
        .north_res_out      (c0_r3_res),
        .south_res_in       (c0_r4_res[111:0]),
        .north_max_out      (c0_r3_max),
        .south_max_in       (c0_r4_max),
        .south_chain_end    (1'b0),
        .north_scan_in      (c0_r2_scan),
        .south_scan_out     (c0_r3_scan),
        .south_scan_ret_in  (c0_r4_ret),
        .north_scan_ret_out (c0_r3_ret)
    );

    ewu_tile u_tile_c0_r4 (
        .core_clk           (core_clk),
        .north_op_in        ({32'd0, c0_r3_op}),
        .south_op_out       (c0_r4_op),
        .north_bc_in        (c0_r3_bc),
        .south_bc_out       (c0_r4_bc),
        .north_res_out      (c0_r4_res),
        .south_res_in       (c0_r5_res[111:0]),
        .north_max_out      (c0_r4_max),
        .south_max_in       (c0_r5_max),
        .south_chain_end    (1'b0),
        .north_scan_in      (c0_r3_scan),
        .south_scan_out     (c0_r4_scan),
        .south_scan_ret_in  (c0_r5_ret),
        .north_scan_ret_out (c0_r4_ret)
    );

    ewu_tile u_tile_c0_r5 (
        .core_clk           (core_clk),
        .north_op_in        ({32'd0, c0_r4_op}),
        .south_op_out       (c0_r5_op),
        .north_bc_in        (c0_r4_bc),
        .south_bc_out       (c0_r5_bc),
        .north_res_out      (c0_r5_res),
        .south_res_in       (c0_r6_res[111:0]),
        .north_max_out      (c0_r5_max),
        .south_max_in       (c0_r6_max),
        .south_chain_end    (1'b0),
        .north_scan_in      (c0_r4_scan),
        .south_scan_out     (c0_r5_scan),
        .south_scan_ret_in  (c0_r6_ret),
        .north_scan_ret_out (c0_r5_ret)
    );

    ewu_tile u_tile_c0_r6 (
        .core_clk           (core_clk),
        .north_op_in        ({32'd0, c0_r5_op}),
        .south_op_out       (c0_r6_op),
        .north_bc_in        (c0_r5_bc),
        .south_bc_out       (c0_r6_bc),
        .north_res_out      (c0_r6_res),
        .south_res_in       (c0_r7_res[111:0]),
        .north_max_out      (c0_r6_max),
        .south_max_in       (c0_r7_max),
        .south_chain_end    (1'b0),
        .north_scan_in      (c0_r5_scan),
        .south_scan_out     (c0_r6_scan),
        .south_scan_ret_in  (c0_r7_ret),
        .north_scan_ret_out (c0_r6_ret)
    );

    // End the chain in the bottom row and turn its scan chains back north.
    ewu_tile u_tile_c0_r7 (
        .core_clk           (core_clk),
        .north_op_in        ({32'd0, c0_r6_op}),
        .south_op_out       (),
        .north_bc_in        (c0_r6_bc),
        .south_bc_out       (),
        .north_res_out      (c0_r7_res),
        .south_res_in       (112'd0),
        .north_max_out      (c0_r7_max),
        .south_max_in       (15'd0),
        .south_chain_end    (1'b1),
        .north_scan_in      (c0_r6_scan),
        .south_scan_out     (c0_r7_scan),
        .south_scan_ret_in  (c0_r7_scan),
        .north_scan_ret_out (c0_r7_ret)
    );

    assign col_res[127:0] = c0_r0_res;
    assign col0_chain = c0_r0_max;
    assign scan_out[3:0] = c0_r0_ret;

    // wire tile column 1
    wire [223:0] c1_r0_op;
    wire [74:0]  c1_r0_bc;
    wire [127:0] c1_r0_res;
    wire [14:0]  c1_r0_max;
    wire [3:0]   c1_r0_scan;
    wire [3:0]   c1_r0_ret;
    wire [223:0] c1_r1_op;
    wire [74:0]  c1_r1_bc;
    wire [127:0] c1_r1_res;
    wire [14:0]  c1_r1_max;
    wire [3:0]   c1_r1_scan;
    wire [3:0]   c1_r1_ret;
    wire [223:0] c1_r2_op;
    wire [74:0]  c1_r2_bc;
    wire [127:0] c1_r2_res;
    wire [14:0]  c1_r2_max;
    wire [3:0]   c1_r2_scan;
    wire [3:0]   c1_r2_ret;
    wire [223:0] c1_r3_op;
    wire [74:0]  c1_r3_bc;
    wire [127:0] c1_r3_res;
    wire [14:0]  c1_r3_max;
    wire [3:0]   c1_r3_scan;
    wire [3:0]   c1_r3_ret;
    wire [223:0] c1_r4_op;
    wire [74:0]  c1_r4_bc;
    wire [127:0] c1_r4_res;
    wire [14:0]  c1_r4_max;
    wire [3:0]   c1_r4_scan;
    wire [3:0]   c1_r4_ret;
    wire [223:0] c1_r5_op;
    wire [74:0]  c1_r5_bc;
    wire [127:0] c1_r5_res;
    wire [14:0]  c1_r5_max;
    wire [3:0]   c1_r5_scan;
    wire [3:0]   c1_r5_ret;
    wire [223:0] c1_r6_op;
    wire [74:0]  c1_r6_bc;
    wire [127:0] c1_r6_res;
    wire [14:0]  c1_r6_max;
    wire [3:0]   c1_r6_scan;
    wire [3:0]   c1_r6_ret;
    wire [127:0] c1_r7_res;
    wire [14:0]  c1_r7_max;
    wire [3:0]   c1_r7_scan;
    wire [3:0]   c1_r7_ret;

    ewu_tile u_tile_c1_r0 (
        .core_clk           (core_clk),
        .north_op_in        (col_op[511:256]),
        .south_op_out       (c1_r0_op),
        .north_bc_in        (col1_bc_in),
        .south_bc_out       (c1_r0_bc),
        .north_res_out      (c1_r0_res),
        .south_res_in       (c1_r1_res[111:0]),
        .north_max_out      (c1_r0_max),
        .south_max_in       (c1_r1_max),
        .south_chain_end    (1'b0),
        .north_scan_in      (scan_in[7:4]),
        .south_scan_out     (c1_r0_scan),
        .south_scan_ret_in  (c1_r1_ret),
        .north_scan_ret_out (c1_r0_ret)
    );

    // Tie slot 7 of rows 1 to 7 low, because nothing drives it from above.
    ewu_tile u_tile_c1_r1 (
        .core_clk           (core_clk),
        .north_op_in        ({32'd0, c1_r0_op}),
        .south_op_out       (c1_r1_op),
        .north_bc_in        (c1_r0_bc),
        .south_bc_out       (c1_r1_bc),
        .north_res_out      (c1_r1_res),
        .south_res_in       (c1_r2_res[111:0]),
        .north_max_out      (c1_r1_max),
        .south_max_in       (c1_r2_max),
        .south_chain_end    (1'b0),
        .north_scan_in      (c1_r0_scan),
        .south_scan_out     (c1_r1_scan),
        .south_scan_ret_in  (c1_r2_ret),
        .north_scan_ret_out (c1_r1_ret)
    );

    ewu_tile u_tile_c1_r2 (
        .core_clk           (core_clk),
        .north_op_in        ({32'd0, c1_r1_op}),
        .south_op_out       (c1_r2_op),
        .north_bc_in        (c1_r1_bc),
        .south_bc_out       (c1_r2_bc),
        .north_res_out      (c1_r2_res),
        .south_res_in       (c1_r3_res[111:0]),
        .north_max_out      (c1_r2_max),
        .south_max_in       (c1_r3_max),
        .south_chain_end    (1'b0),
        .north_scan_in      (c1_r1_scan),
        .south_scan_out     (c1_r2_scan),
        .south_scan_ret_in  (c1_r3_ret),
        .north_scan_ret_out (c1_r2_ret)
    );

    ewu_tile u_tile_c1_r3 (
        .core_clk           (core_clk),
        .north_op_in        ({32'd0, c1_r2_op}),
        .south_op_out       (c1_r3_op),
        .north_bc_in        (c1_r2_bc),
        .south_bc_out       (c1_r3_bc),
        .north_res_out      (c1_r3_res),
        .south_res_in       (c1_r4_res[111:0]),
        .north_max_out      (c1_r3_max),
        .south_max_in       (c1_r4_max),
        .south_chain_end    (1'b0),
        .north_scan_in      (c1_r2_scan),
        .south_scan_out     (c1_r3_scan),
        .south_scan_ret_in  (c1_r4_ret),
        .north_scan_ret_out (c1_r3_ret)
    );

    ewu_tile u_tile_c1_r4 (
        .core_clk           (core_clk),
        .north_op_in        ({32'd0, c1_r3_op}),
        .south_op_out       (c1_r4_op),
        .north_bc_in        (c1_r3_bc),
        .south_bc_out       (c1_r4_bc),
        .north_res_out      (c1_r4_res),
        .south_res_in       (c1_r5_res[111:0]),
        .north_max_out      (c1_r4_max),
        .south_max_in       (c1_r5_max),
        .south_chain_end    (1'b0),
        .north_scan_in      (c1_r3_scan),
        .south_scan_out     (c1_r4_scan),
        .south_scan_ret_in  (c1_r5_ret),
        .north_scan_ret_out (c1_r4_ret)
    );

    ewu_tile u_tile_c1_r5 (
        .core_clk           (core_clk),
        .north_op_in        ({32'd0, c1_r4_op}),
        .south_op_out       (c1_r5_op),
        .north_bc_in        (c1_r4_bc),
        .south_bc_out       (c1_r5_bc),
        .north_res_out      (c1_r5_res),
        .south_res_in       (c1_r6_res[111:0]),
        .north_max_out      (c1_r5_max),
        .south_max_in       (c1_r6_max),
        .south_chain_end    (1'b0),
        .north_scan_in      (c1_r4_scan),
        .south_scan_out     (c1_r5_scan),
        .south_scan_ret_in  (c1_r6_ret),
        .north_scan_ret_out (c1_r5_ret)
    );

    ewu_tile u_tile_c1_r6 (
        .core_clk           (core_clk),
        .north_op_in        ({32'd0, c1_r5_op}),
        .south_op_out       (c1_r6_op),
        .north_bc_in        (c1_r5_bc),
        .south_bc_out       (c1_r6_bc),
        .north_res_out      (c1_r6_res),
        .south_res_in       (c1_r7_res[111:0]),
        .north_max_out      (c1_r6_max),
        .south_max_in       (c1_r7_max),
        .south_chain_end    (1'b0),
        .north_scan_in      (c1_r5_scan),
        .south_scan_out     (c1_r6_scan),
        .south_scan_ret_in  (c1_r7_ret),
        .north_scan_ret_out (c1_r6_ret)
    );

    // End the chain in the bottom row and turn its scan chains back north.
    ewu_tile u_tile_c1_r7 (
        .core_clk           (core_clk),
        .north_op_in        ({32'd0, c1_r6_op}),
        .south_op_out       (),
        .north_bc_in        (c1_r6_bc),
        .south_bc_out       (),
        .north_res_out      (c1_r7_res),
        .south_res_in       (112'd0),
        .north_max_out      (c1_r7_max),
        .south_max_in       (15'd0),
        .south_chain_end    (1'b1),
        .north_scan_in      (c1_r6_scan),
        .south_scan_out     (c1_r7_scan),
        .south_scan_ret_in  (c1_r7_scan),
        .north_scan_ret_out (c1_r7_ret)
    );

    assign col_res[255:128] = c1_r0_res;
    assign col1_chain = c1_r0_max;
    assign scan_out[7:4] = c1_r0_ret;

endmodule
