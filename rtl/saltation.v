// Rayleigh-signature registration aligner for four fiber cores.
module saltation #(
    parameter LANES = 8
) (
    input  wire        clk,
    // Taken by the reset synchronizer and, as data, by the access unit's synchronizer and the core-in-reset flag
    /* verilator lint_off SYNCASYNCNET */
    input  wire        rst_n,
    /* verilator lint_on SYNCASYNCNET */
    input  wire        hclk,
    // Taken by the AHB side as its reset and, as data, by the fabric-reset flag
    /* verilator lint_off SYNCASYNCNET */
    input  wire        hresetn,
    /* verilator lint_on SYNCASYNCNET */

    input  wire [63:0] sig_data,
    input  wire        sig_valid,
    output wire        sig_ready,
    input  wire [1:0]  sig_core,
    input  wire        sig_last,

    output wire [63:0] aln_data,
    output wire        aln_valid,
    input  wire        aln_ready,
    output wire [1:0]  aln_core,
    output wire        aln_last,

    output wire [31:0] map_data,
    output wire        map_valid,
    input  wire        map_ready,
    output wire [1:0]  map_core,
    output wire        map_last,

    input  wire        ahb_hsel,
    input  wire [15:0] ahb_haddr,
    input  wire [1:0]  ahb_htrans,
    input  wire        ahb_hwrite,
    input  wire [2:0]  ahb_hsize,
    input  wire [31:0] ahb_hwdata,
    input  wire        ahb_hready,
    output wire [31:0] ahb_hrdata,
    output wire        ahb_hreadyout,
    output wire        ahb_hresp,

    input  wire        scan_en,
    input  wire        test_mode,
    // Chains are stitched after placement
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [7:0]  scan_out
);

    // Bank port owners, as the sequencer encodes them
    localparam [1:0] RAW_INGEST      = 2'd0;
    localparam [1:0] RAW_CORRELATOR  = 2'd1;
    localparam [1:0] WORK_RESAMPLER  = 2'd0;
    localparam [1:0] WORK_CORRELATOR = 2'd1;
    localparam [1:0] MAP_FITTER      = 2'd0;
    localparam [1:0] MAP_RESAMPLER   = 2'd1;

    // RESETS AND FLAGS

    wire core_rst_n;                     // asynchronous assertion
    wire access_rst_n;                   // both edges on clk
    wire fabric_running;                 // hresetn high, both edges on clk
    wire core_running;                   // rst_n high, both edges on hclk
    wire ingest_enable;

    reset_sync u_core_reset (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (core_rst_n)
    );

    reset_sync_both u_access_reset (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (access_rst_n)
    );

    // The two flags take the other domain's reset as data, so they change only on edges of their own clock
    reset_sync_both u_fabric_flag (
        .clk        (clk),
        .rst_n      (hresetn),
        .test_mode  (test_mode),
        .rst_sync_n (fabric_running)
    );

    reset_sync_both u_core_flag (
        .clk        (hclk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (core_running)
    );

    // FABRIC SIDE

    wire        access_start;
    wire        access_write;
    wire        access_status;
    wire [11:0] access_address;
    wire        access_done;
    wire        access_error;
    wire [31:0] access_rdata;
    wire        ctrl_enable;
    wire [22:0] fabric_min_peak;
    wire [15:0] fabric_outlier;
    wire [4:0]  fabric_first;
    wire [4:0]  fabric_last;

    wire        request;
    wire        command_write;
    wire        command_status;
    wire [11:0] command_address;
    wire [31:0] command_wdata;
    wire        acknowledge;
    wire        response_error;
    wire [31:0] response_rdata;
    wire        snapshot_request;
    wire        snapshot_acknowledge;
    wire [48:0] snapshot_data;

    ahb_slave #(
        .LANES (LANES)
    ) u_ahb_slave (
        .hclk           (hclk),
        .hresetn        (hresetn),
        .ahb_hsel       (ahb_hsel),
        .ahb_haddr      (ahb_haddr),
        .ahb_htrans     (ahb_htrans),
        .ahb_hwrite     (ahb_hwrite),
        .ahb_hsize      (ahb_hsize),
        .ahb_hwdata     (ahb_hwdata),
        .ahb_hready     (ahb_hready),
        .ahb_hrdata     (ahb_hrdata),
        .ahb_hreadyout  (ahb_hreadyout),
        .ahb_hresp      (ahb_hresp),
        .access_start   (access_start),
        .access_write   (access_write),
        .access_status  (access_status),
        .access_address (access_address),
        .access_done    (access_done),
        .access_error   (access_error),
        .access_rdata   (access_rdata),
        .ctrl_enable    (ctrl_enable),
        .cfg_min_peak   (fabric_min_peak),
        .cfg_outlier    (fabric_outlier),
        .cfg_first      (fabric_first),
        .cfg_last       (fabric_last)
    );

    ahb_access u_ahb_access (
        .hclk                 (hclk),
        .hresetn              (hresetn),
        .core_running         (core_running),
        .access_start         (access_start),
        .access_write         (access_write),
        .access_status        (access_status),
        .access_address       (access_address),
        .access_wdata         (ahb_hwdata),
        .access_done          (access_done),
        .access_error         (access_error),
        .access_rdata         (access_rdata),
        .request              (request),
        .command_write        (command_write),
        .command_status       (command_status),
        .command_address      (command_address),
        .command_wdata        (command_wdata),
        .acknowledge          (acknowledge),
        .response_error       (response_error),
        .response_rdata       (response_rdata),
        .cfg_min_peak         (fabric_min_peak),
        .cfg_outlier          (fabric_outlier),
        .cfg_first            (fabric_first),
        .cfg_last             (fabric_last),
        .snapshot_request     (snapshot_request),
        .snapshot_acknowledge (snapshot_acknowledge),
        .snapshot_data        (snapshot_data)
    );

    // CORE ACCESS

    wire         busy;
    wire         frame_error;
    wire         core_done;
    wire         access_select;
`ifdef SALTATION_REF1K
    wire [1:0]   access_ref_en;
    wire         access_ref_we;
    wire [9:0]   access_ref_addr;
`else
    wire [3:0]   access_ref_en;
    wire         access_ref_we;
    wire [8:0]   access_ref_addr;
`endif
    wire [31:0]  access_ref_wdata;
    wire         access_ref_half;
    wire [255:0] ref_rdata;
    wire         snapshot_start;
    wire         snapshot_done;
    wire [22:0]  cfg_min_peak;
    wire [15:0]  cfg_outlier;
    wire [4:0]   cfg_first;
    wire [4:0]   cfg_last;

    core_access u_core_access (
        .clk                  (clk),
        .srst_n               (access_rst_n),
        .scan_en              (scan_en),
        .fabric_running       (fabric_running),
        .request              (request),
        .command_write        (command_write),
        .command_status       (command_status),
        .command_address      (command_address),
        .command_wdata        (command_wdata),
        .acknowledge          (acknowledge),
        .response_error       (response_error),
        .response_rdata       (response_rdata),
        .busy                 (busy),
        .frame_error_set      (frame_error),
        .core_done            (core_done),
        .ref_select           (access_select),
        .ref_en               (access_ref_en),
        .ref_we               (access_ref_we),
        .ref_addr             (access_ref_addr),
        .ref_wdata            (access_ref_wdata),
        .ref_half             (access_ref_half),
`ifdef SALTATION_REF1K
        .ref_rdata            (ref_rdata[127:0]),
`else
        .ref_rdata            (ref_rdata),
`endif
        .snapshot_start       (snapshot_start),
        .snapshot_done        (snapshot_done),
        .snapshot_request     (snapshot_request),
        .snapshot_acknowledge (snapshot_acknowledge),
        .snapshot_data        (snapshot_data),
        .cfg_min_peak         (cfg_min_peak),
        .cfg_outlier          (cfg_outlier),
        .cfg_first            (cfg_first),
        .cfg_last             (cfg_last)
    );

    // No reset, so ENABLE is already through when rst_n ends
    sync_bit u_enable_sync (
        .clk      (clk),
        .rst_n    (1'b1),
        .data_in  (ctrl_enable),
        .data_out (ingest_enable)
    );

    // INGEST

    wire [1:0]  ingest_raw_en;
    wire [8:0]  ingest_raw_addr;
    wire [63:0] ingest_raw_wdata;
    wire        filled_valid;
    wire        filled_bank;
    wire [1:0]  filled_core;
    wire        filled_take;
    wire        raw_release;
    wire        raw_release_bank;
    wire        ingest_active;

    ingest u_ingest (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .enable           (ingest_enable),
        .sig_data         (sig_data),
        .sig_valid        (sig_valid),
        .sig_ready        (sig_ready),
        .sig_core         (sig_core),
        .sig_last         (sig_last),
        .raw_en           (ingest_raw_en),
        .raw_addr         (ingest_raw_addr),
        .raw_wdata        (ingest_raw_wdata),
        .filled_valid     (filled_valid),
        .filled_bank      (filled_bank),
        .filled_core      (filled_core),
        .filled_take      (filled_take),
        .raw_release      (raw_release),
        .raw_release_bank (raw_release_bank),
        .frame_error      (frame_error),
        .active           (ingest_active)
    );

    // SEQUENCER

    wire       pass_start;
    wire [1:0] pass_core;
    wire       pass_src;
    wire       pass_raw;
    wire       pass_busy;
    wire       round_start;
    wire [1:0] round;
    wire       map_wr_bank;
    wire       map_rd_bank;
    wire       fit_done;
    wire       resample_start;
    wire       resample_done;
    wire       aln_start;
    wire       aln_busy;
    wire       map_output_start;
    wire       map_output_bank;
    wire       map_output_busy;
    wire       sequencer_busy;
    wire [1:0] raw_owner0;
    wire [1:0] raw_owner1;
    wire [1:0] work_owner;
    wire [1:0] map_owner0;
    wire [1:0] map_owner1;

    sequencer u_sequencer (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .filled_valid     (filled_valid),
        .filled_bank      (filled_bank),
        .filled_core      (filled_core),
        .filled_take      (filled_take),
        .raw_release      (raw_release),
        .raw_release_bank (raw_release_bank),
        .snapshot_start   (snapshot_start),
        .snapshot_done    (snapshot_done),
        .pass_start       (pass_start),
        .pass_core        (pass_core),
        .pass_src         (pass_src),
        .pass_raw         (pass_raw),
        .pass_busy        (pass_busy),
        .round_start      (round_start),
        .round            (round),
        .map_wr_bank      (map_wr_bank),
        .map_rd_bank      (map_rd_bank),
        .fit_done         (fit_done),
        .resample_start   (resample_start),
        .resample_done    (resample_done),
        .aln_start        (aln_start),
        .aln_busy         (aln_busy),
        .map_output_start (map_output_start),
        .map_output_bank  (map_output_bank),
        .map_output_busy  (map_output_busy),
        .core_done        (core_done),
        .busy             (sequencer_busy),
        .raw_owner0       (raw_owner0),
        .raw_owner1       (raw_owner1),
        .work_owner       (work_owner),
        .map_owner0       (map_owner0),
        .map_owner1       (map_owner1)
    );

    assign busy = sequencer_busy | ingest_active;

    // CORRELATOR

`ifdef SALTATION_REF1K
    wire [1:0]  correlator_ref_en;
    wire [9:0]  correlator_ref_addr;
`else
    wire [3:0]  correlator_ref_en;
    wire [8:0]  correlator_ref_addr;
`endif
    wire        meas_en;
    wire [8:0]  meas_addr;
    wire [63:0] meas_rdata;
    wire        est_valid;
    wire [4:0]  est_seg;
    wire [15:0] est_delay;
    wire [22:0] est_peak;

    correlator #(
        .LANES (LANES)
    ) u_correlator (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .pass_start (pass_start),
        .pass_core  (pass_core),
        .pass_src   (pass_src),
        .pass_raw   (pass_raw),
        .pass_busy  (pass_busy),
        .ref_en     (correlator_ref_en),
        .ref_addr   (correlator_ref_addr),
`ifdef SALTATION_REF1K
        .ref_rdata  (ref_rdata[127:0]),
`else
        .ref_rdata  (ref_rdata),
`endif
        .meas_en    (meas_en),
        .meas_addr  (meas_addr),
        .meas_rdata (meas_rdata),
        .est_valid  (est_valid),
        .est_seg    (est_seg),
        .est_delay  (est_delay),
        .est_peak   (est_peak)
    );

    // MAP FITTER

    wire [1:0]  fit_map_en;
    wire [1:0]  fit_map_we;
    wire [7:0]  fit_map_addr0;
    wire [7:0]  fit_map_addr1;
    wire [31:0] fit_map_wdata;
    wire [31:0] map_rdata0;
    wire [31:0] map_rdata1;

    map_fitter u_map_fitter (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .round_start  (round_start),
        .round        (round),
        .map_wr_bank  (map_wr_bank),
        .map_rd_bank  (map_rd_bank),
        .cfg_min_peak (cfg_min_peak),
        .cfg_outlier  (cfg_outlier),
        .cfg_first    (cfg_first),
        .cfg_last     (cfg_last),
        .est_valid    (est_valid),
        .est_seg      (est_seg),
        .est_delay    (est_delay),
        .est_peak     (est_peak),
        .map_en       (fit_map_en),
        .map_we       (fit_map_we),
        .map_addr0    (fit_map_addr0),
        .map_addr1    (fit_map_addr1),
        .map_wdata    (fit_map_wdata),
        .map_rdata0   (map_rdata0),
        .map_rdata1   (map_rdata1),
        .fit_done     (fit_done)
    );

    // RESAMPLER

    wire        resample_raw_en;
    wire [8:0]  resample_raw_addr;
    wire [63:0] resample_raw_rdata;
    wire        resample_map_en;
    wire [7:0]  resample_map_addr;
    wire [31:0] resample_map_rdata;
    wire        resample_work_en;
    wire        resample_work_we;
    wire [8:0]  resample_work_addr;
    wire [63:0] resample_work_wdata;

    resampler u_resampler (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .start      (resample_start),
        .raw_sel    (pass_raw),
        .map_sel    (map_wr_bank),
        .raw_en     (resample_raw_en),
        .raw_addr   (resample_raw_addr),
        .raw_rdata  (resample_raw_rdata),
        .map_en     (resample_map_en),
        .map_addr   (resample_map_addr),
        .map_rdata  (resample_map_rdata),
        .work_en    (resample_work_en),
        .work_we    (resample_work_we),
        .work_addr  (resample_work_addr),
        .work_wdata (resample_work_wdata),
        .done       (resample_done)
    );

    // OUTPUT STREAMS

    wire        aln_work_en;
    wire [8:0]  aln_work_addr;
    wire        map_output_en;
    wire [7:0]  map_output_addr;
    wire [63:0] work_rdata;

    aligned_output u_aligned_output (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .start      (aln_start),
        .core       (pass_core),
        .busy       (aln_busy),
        .work_en    (aln_work_en),
        .work_addr  (aln_work_addr),
        .work_rdata (work_rdata),
        .aln_data   (aln_data),
        .aln_valid  (aln_valid),
        .aln_ready  (aln_ready),
        .aln_core   (aln_core),
        .aln_last   (aln_last)
    );

    map_output u_map_output (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .start      (map_output_start),
        .core       (pass_core),
        .busy       (map_output_busy),
        .bank_en    (map_output_en),
        .bank_addr  (map_output_addr),
        .bank_rdata (map_output_bank ? map_rdata1 : map_rdata0),
        .map_data   (map_data),
        .map_valid  (map_valid),
        .map_ready  (map_ready),
        .map_core   (map_core),
        .map_last   (map_last)
    );

    // RAW BANKS

    wire [63:0] raw_rdata0;
    wire [63:0] raw_rdata1;

    sram_512x64 u_raw0 (
        .clk     (clk),
        .srst_n  (access_rst_n),
        .scan_en (scan_en),
        .en      ((raw_owner0 == RAW_INGEST) ? ingest_raw_en[0] : (raw_owner0 == RAW_CORRELATOR) ? meas_en : resample_raw_en),
        .we      (raw_owner0 == RAW_INGEST),
        .addr    ((raw_owner0 == RAW_INGEST) ? ingest_raw_addr : (raw_owner0 == RAW_CORRELATOR) ? meas_addr : resample_raw_addr),
        .wdata   (ingest_raw_wdata),
        .half    (1'b0),
        .rdata   (raw_rdata0)
    );

    sram_512x64 u_raw1 (
        .clk     (clk),
        .srst_n  (access_rst_n),
        .scan_en (scan_en),
        .en      ((raw_owner1 == RAW_INGEST) ? ingest_raw_en[1] : (raw_owner1 == RAW_CORRELATOR) ? meas_en : resample_raw_en),
        .we      (raw_owner1 == RAW_INGEST),
        .addr    ((raw_owner1 == RAW_INGEST) ? ingest_raw_addr : (raw_owner1 == RAW_CORRELATOR) ? meas_addr : resample_raw_addr),
        .wdata   (ingest_raw_wdata),
        .half    (1'b0),
        .rdata   (raw_rdata1)
    );

    assign resample_raw_rdata = pass_raw ? raw_rdata1 : raw_rdata0;

    // REFERENCE BANKS

`ifdef SALTATION_REF1K
    wire [1:0]  ref_en = access_select ? access_ref_en : correlator_ref_en;
    wire [9:0]  ref_addr = access_select ? access_ref_addr : correlator_ref_addr;
    wire        ref_we = access_select & access_ref_we;

    // Each macro holds two cores, so only the lower half of the read bus is driven
    sram_1024x64 u_ref01 (
        .clk     (clk),
        .srst_n  (access_rst_n),
        .scan_en (scan_en),
        .en      (ref_en[0]),
        .we      (ref_we),
        .addr    (ref_addr),
        .wdata   ({access_ref_wdata, access_ref_wdata}),
        .half    (access_ref_half),
        .rdata   (ref_rdata[63:0])
    );

    sram_1024x64 u_ref23 (
        .clk     (clk),
        .srst_n  (access_rst_n),
        .scan_en (scan_en),
        .en      (ref_en[1]),
        .we      (ref_we),
        .addr    (ref_addr),
        .wdata   ({access_ref_wdata, access_ref_wdata}),
        .half    (access_ref_half),
        .rdata   (ref_rdata[127:64])
    );
`else
    wire [3:0]  ref_en = access_select ? access_ref_en : correlator_ref_en;
    wire [8:0]  ref_addr = access_select ? access_ref_addr : correlator_ref_addr;
    wire        ref_we = access_select & access_ref_we;

    sram_512x64 #(
        .HALF_WRITE (1)
    ) u_ref0 (
        .clk     (clk),
        .srst_n  (access_rst_n),
        .scan_en (scan_en),
        .en      (ref_en[0]),
        .we      (ref_we),
        .addr    (ref_addr),
        .wdata   ({access_ref_wdata, access_ref_wdata}),
        .half    (access_ref_half),
        .rdata   (ref_rdata[63:0])
    );

    sram_512x64 #(
        .HALF_WRITE (1)
    ) u_ref1 (
        .clk     (clk),
        .srst_n  (access_rst_n),
        .scan_en (scan_en),
        .en      (ref_en[1]),
        .we      (ref_we),
        .addr    (ref_addr),
        .wdata   ({access_ref_wdata, access_ref_wdata}),
        .half    (access_ref_half),
        .rdata   (ref_rdata[127:64])
    );

    sram_512x64 #(
        .HALF_WRITE (1)
    ) u_ref2 (
        .clk     (clk),
        .srst_n  (access_rst_n),
        .scan_en (scan_en),
        .en      (ref_en[2]),
        .we      (ref_we),
        .addr    (ref_addr),
        .wdata   ({access_ref_wdata, access_ref_wdata}),
        .half    (access_ref_half),
        .rdata   (ref_rdata[191:128])
    );

    sram_512x64 #(
        .HALF_WRITE (1)
    ) u_ref3 (
        .clk     (clk),
        .srst_n  (access_rst_n),
        .scan_en (scan_en),
        .en      (ref_en[3]),
        .we      (ref_we),
        .addr    (ref_addr),
        .wdata   ({access_ref_wdata, access_ref_wdata}),
        .half    (access_ref_half),
        .rdata   (ref_rdata[255:192])
    );
`endif

    // WORKING BANK

    sram_512x64 u_work (
        .clk     (clk),
        .srst_n  (access_rst_n),
        .scan_en (scan_en),
        .en      ((work_owner == WORK_RESAMPLER) ? resample_work_en : (work_owner == WORK_CORRELATOR) ? meas_en : aln_work_en),
        .we      ((work_owner == WORK_RESAMPLER) & resample_work_we),
        .addr    ((work_owner == WORK_RESAMPLER) ? resample_work_addr : (work_owner == WORK_CORRELATOR) ? meas_addr : aln_work_addr),
        .wdata   (resample_work_wdata),
        .half    (1'b0),
        .rdata   (work_rdata)
    );

    assign meas_rdata = pass_src ? work_rdata : resample_raw_rdata;

    // MAP BANKS

    sram_256x32 u_map0 (
        .clk     (clk),
        .srst_n  (access_rst_n),
        .scan_en (scan_en),
        .en      ((map_owner0 == MAP_FITTER) ? fit_map_en[0] : (map_owner0 == MAP_RESAMPLER) ? resample_map_en : map_output_en),
        .we      ((map_owner0 == MAP_FITTER) & fit_map_we[0]),
        .addr    ((map_owner0 == MAP_FITTER) ? fit_map_addr0 : (map_owner0 == MAP_RESAMPLER) ? resample_map_addr : map_output_addr),
        .wdata   (fit_map_wdata),
        .rdata   (map_rdata0)
    );

    sram_256x32 u_map1 (
        .clk     (clk),
        .srst_n  (access_rst_n),
        .scan_en (scan_en),
        .en      ((map_owner1 == MAP_FITTER) ? fit_map_en[1] : (map_owner1 == MAP_RESAMPLER) ? resample_map_en : map_output_en),
        .we      ((map_owner1 == MAP_FITTER) & fit_map_we[1]),
        .addr    ((map_owner1 == MAP_FITTER) ? fit_map_addr1 : (map_owner1 == MAP_RESAMPLER) ? resample_map_addr : map_output_addr),
        .wdata   (fit_map_wdata),
        .rdata   (map_rdata1)
    );

    assign resample_map_rdata = map_wr_bank ? map_rdata1 : map_rdata0;

    // SCAN

    assign scan_out = 8'd0;

endmodule
