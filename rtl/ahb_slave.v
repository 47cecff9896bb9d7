// AHB-Lite slave with the fabric-side register file.
module ahb_slave #(
    parameter LANES = 8
) (
    input  wire        hclk,
    input  wire        hresetn,

    input  wire        ahb_hsel,
    input  wire [15:0] ahb_haddr,
    // HTRANS[0] and the data bits above the fields are not read
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [1:0]  ahb_htrans,
    input  wire        ahb_hwrite,
    input  wire [2:0]  ahb_hsize,
    input  wire [31:0] ahb_hwdata,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        ahb_hready,
    output reg  [31:0] ahb_hrdata,
    output reg         ahb_hreadyout,
    output reg         ahb_hresp,

    // core-domain access
    output reg         access_start,
    output wire        access_write,
    output wire        access_status,
    output wire [11:0] access_address,
    input  wire        access_done,
    input  wire        access_error,
    input  wire [31:0] access_rdata,

    // configuration
    output reg         ctrl_enable,
    output reg  [22:0] cfg_min_peak,
    output reg  [15:0] cfg_outlier,
    output reg  [4:0]  cfg_first,
    output reg  [4:0]  cfg_last
);

    localparam [1:0] READY = 2'd0;
    localparam [1:0] WAIT  = 2'd1;
    localparam [1:0] ERROR = 2'd2;

    localparam [31:0] LANE_COUNT = LANES;
    localparam [31:0] ID_VALUE = {16'h5A17, 8'd3, LANE_COUNT[7:0]};

    localparam [2:0] INDEX_ID       = 3'd0;
    localparam [2:0] INDEX_CTRL     = 3'd1;
    localparam [2:0] INDEX_MIN_PEAK = 3'd2;
    localparam [2:0] INDEX_OUTLIER  = 3'd3;
    localparam [2:0] INDEX_WINDOW   = 3'd4;
    localparam [2:0] INDEX_STATUS   = 3'd5;

    reg [1:0]  state;
    reg        write;
    reg        status;
    reg [11:0] core_address;
    reg        register_write;
    reg [2:0]  write_index;

    // ADDRESS PHASE

    // Register reads answer without a wait state, so the address phase is decoded straight from the bus
    wire       address_phase = ahb_hsel & ahb_hready & ahb_htrans[1];
    wire [2:0] index = ahb_haddr[4:2];
    wire       in_registers = (ahb_haddr[15:5] == 11'd0) & (index <= INDEX_STATUS);
    wire       in_reference = (ahb_haddr[15:14] == 2'b01);
    wire       legal = (ahb_hsize == 3'b010) & (ahb_haddr[1:0] == 2'b00) & (in_registers | in_reference);
    wire       select_status = in_registers & (index == INDEX_STATUS);
    wire       needs_core = select_status | in_reference;

    always @(posedge hclk) begin
        if (address_phase) begin
            write <= ahb_hwrite;
            status <= select_status;
            core_address <= ahb_haddr[13:2];
            write_index <= index;
        end
    end

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            register_write <= 1'b0;
        end else begin
            register_write <= address_phase & legal & ~needs_core & ahb_hwrite;
        end
    end

    // REGISTER FILE

    // The write data arrive in the data phase, while the next address phase may already read
    wire write_ctrl = register_write & (write_index == INDEX_CTRL);
    wire write_min_peak = register_write & (write_index == INDEX_MIN_PEAK);
    wire write_outlier = register_write & (write_index == INDEX_OUTLIER);
    wire write_window = register_write & (write_index == INDEX_WINDOW);

    wire        ctrl_enable_next = write_ctrl ? ahb_hwdata[0] : ctrl_enable;
    wire [22:0] min_peak_next = write_min_peak ? ahb_hwdata[22:0] : cfg_min_peak;
    wire [15:0] outlier_next = write_outlier ? ahb_hwdata[15:0] : cfg_outlier;
    wire [4:0]  first_next = write_window ? ahb_hwdata[4:0] : cfg_first;
    wire [4:0]  last_next = write_window ? ahb_hwdata[12:8] : cfg_last;

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            ctrl_enable <= 1'b0;
            cfg_min_peak <= 23'h000400;
            cfg_outlier <= 16'h0300;
            cfg_first <= 5'd0;
            cfg_last <= 5'd31;
        end else begin
            ctrl_enable <= ctrl_enable_next;
            cfg_min_peak <= min_peak_next;
            cfg_outlier <= outlier_next;
            cfg_first <= first_next;
            cfg_last <= last_next;
        end
    end

    reg [31:0] register_value;

    always @(*) begin
        register_value = 32'd0;
        case (index)
            INDEX_ID: begin
                register_value = ID_VALUE;
            end
            INDEX_CTRL: begin
                register_value[0] = ctrl_enable_next;
            end
            INDEX_MIN_PEAK: begin
                register_value[22:0] = min_peak_next;
            end
            INDEX_OUTLIER: begin
                register_value[15:0] = outlier_next;
            end
            INDEX_WINDOW: begin
                register_value[4:0] = first_next;
                register_value[12:8] = last_next;
            end
            default: begin
                register_value = 32'd0;
            end
        endcase
    end

    // DATA PHASE

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            state <= READY;
            ahb_hreadyout <= 1'b1;
            ahb_hresp <= 1'b0;
            ahb_hrdata <= 32'd0;
            access_start <= 1'b0;
        end else begin
            access_start <= 1'b0;
            case (state)
                READY: begin
                    ahb_hresp <= 1'b0;
                    if (address_phase) begin
                        ahb_hrdata <= 32'd0;
                        if (!legal) begin
                            state <= ERROR;
                            ahb_hreadyout <= 1'b0;
                            ahb_hresp <= 1'b1;
                        end else if (needs_core) begin
                            state <= WAIT;
                            ahb_hreadyout <= 1'b0;
                            access_start <= 1'b1;
                        end else if (!ahb_hwrite) begin
                            ahb_hrdata <= register_value;
                        end
                    end
                end
                WAIT: begin
                    if (access_done) begin
                        if (access_error) begin
                            state <= ERROR;
                            ahb_hresp <= 1'b1;
                        end else begin
                            state <= READY;
                            ahb_hreadyout <= 1'b1;
                            ahb_hrdata <= write ? 32'd0 : access_rdata;
                        end
                    end
                end
                default: begin
                    state <= READY;
                    ahb_hreadyout <= 1'b1;
                end
            endcase
        end
    end

    // ACCESS COMMAND

    assign access_write = write;
    assign access_status = status;
    assign access_address = core_address;

endmodule
