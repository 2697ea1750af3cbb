// ============================================================================
// handoff_top.v : the block from its views, between hub registers
// ============================================================================

// hub_core_clk and hub_dev_clk clock the hub registers of each domain. The
// timing script puts the PLL clocks on them, or scan_clk in shift mode.
module handoff_top (
    input core_clk,
    input dev_clk,
    input scan_clk,
    input hub_core_clk,
    input hub_dev_clk,
    input core_rst_n,
    input dev_rst_n,
    input test_mode,
    input test_scan_enable,
    input test_trigger
);

    wire [10:0]  test_scan_in;
    wire [10:0]  test_scan_out;
    wire         victim_tvalid;
    wire         victim_tready;
    wire [127:0] victim_tdata;
    wire         victim_tuser;
    wire         status_tvalid;
    wire         status_tready;
    wire [63:0]  status_tdata;
    wire         reuse_request_valid;
    wire         reuse_request_ready;
    wire [15:0]  reuse_request_frame;
    wire         reuse_response_valid;
    wire         reuse_response_hold;
    wire         watermark_valid;
    wire [63:0]  watermark_lsn;
    wire         completion_valid;
    wire         completion_ready;
    wire [6:0]   completion_tag;
    wire         extent_tvalid;
    wire         extent_tready;
    wire [127:0] extent_tdata;
    wire         extent_tlast;

    sandpiper_vws block (
        .core_clk             (core_clk),
        .dev_clk              (dev_clk),
        .scan_clk             (scan_clk),
        .core_rst_n           (core_rst_n),
        .dev_rst_n            (dev_rst_n),
        .test_mode            (test_mode),
        .test_scan_enable     (test_scan_enable),
        .test_trigger         (test_trigger),
        .test_scan_in         (test_scan_in),
        .test_scan_out        (test_scan_out),
        .victim_tvalid        (victim_tvalid),
        .victim_tready        (victim_tready),
        .victim_tdata         (victim_tdata),
        .victim_tuser         (victim_tuser),
        .status_tvalid        (status_tvalid),
        .status_tready        (status_tready),
        .status_tdata         (status_tdata),
        .reuse_request_valid  (reuse_request_valid),
        .reuse_request_ready  (reuse_request_ready),
        .reuse_request_frame  (reuse_request_frame),
        .reuse_response_valid (reuse_response_valid),
        .reuse_response_hold  (reuse_response_hold),
        .watermark_valid      (watermark_valid),
        .watermark_lsn        (watermark_lsn),
        .completion_valid     (completion_valid),
        .completion_ready     (completion_ready),
        .completion_tag       (completion_tag),
        .extent_tvalid        (extent_tvalid),
        .extent_tready        (extent_tready),
        .extent_tdata         (extent_tdata),
        .extent_tlast         (extent_tlast)
    );

    // Victim stream, status and reuse check, core_clk
    launch_register  #(.WIDTH(130)) victim_launch   (.clock(hub_core_clk),
                                                     .q({victim_tvalid, victim_tuser, victim_tdata}));
    capture_register #(.WIDTH(1))   victim_capture  (.clock(hub_core_clk), .d(victim_tready));
    capture_register #(.WIDTH(65))  status_capture  (.clock(hub_core_clk), .d({status_tvalid, status_tdata}));
    launch_register  #(.WIDTH(1))   status_launch   (.clock(hub_core_clk), .q(status_tready));
    launch_register  #(.WIDTH(17))  reuse_launch    (.clock(hub_core_clk),
                                                     .q({reuse_request_valid, reuse_request_frame}));
    capture_register #(.WIDTH(3))   reuse_capture   (.clock(hub_core_clk),
                                                     .d({reuse_request_ready, reuse_response_valid, reuse_response_hold}));

    // Watermark, core_clk
    launch_register  #(.WIDTH(65))  watermark_launch (.clock(hub_core_clk), .q({watermark_valid, watermark_lsn}));

    // Completions and extent stream, dev_clk
    launch_register  #(.WIDTH(8))   completion_launch  (.clock(hub_dev_clk), .q({completion_valid, completion_tag}));
    capture_register #(.WIDTH(1))   completion_capture (.clock(hub_dev_clk), .d(completion_ready));
    capture_register #(.WIDTH(130)) extent_capture     (.clock(hub_dev_clk),
                                                        .d({extent_tvalid, extent_tlast, extent_tdata}));
    launch_register  #(.WIDTH(1))   extent_launch      (.clock(hub_dev_clk), .q(extent_tready));

    // Scan chains, ten on core_clk and one on dev_clk outside shift
    launch_register  #(.WIDTH(10))  scan_core_launch  (.clock(hub_core_clk), .q(test_scan_in[9:0]));
    launch_register  #(.WIDTH(1))   scan_dev_launch   (.clock(hub_dev_clk), .q(test_scan_in[10]));
    capture_register #(.WIDTH(10))  scan_core_capture (.clock(hub_core_clk), .d(test_scan_out[9:0]));
    capture_register #(.WIDTH(1))   scan_dev_capture  (.clock(hub_dev_clk), .d(test_scan_out[10]));

endmodule
