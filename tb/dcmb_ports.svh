// The ports of dcmb as testbench signals, for a bench that instantiates the
// block as dut with .* and drives its clocks. The including bench first
// declares the start values: RESET_START for both resets, READY_START for
// dm_ready, s_axi_bready and s_axi_rready, and SCAN_EN_START. Every other
// input starts at zero.

// clocks and resets
logic clk = 1'b0;
logic axi_clk = 1'b0;
logic rst_n = RESET_START;
logic axi_rst_n = RESET_START;

// FFT port
logic         fft_valid = 1'b0;
wire          fft_ready;
logic [127:0] fft_data = '0;
logic [3:0]   fft_chan = '0;
logic [12:0]  fft_carrier = '0;
logic [7:0]   fft_symbol = '0;

// demapper port
wire          dm_valid;
logic         dm_ready = READY_START;
wire [31:0]   dm_data;
wire [7:0]    dm_exp;
wire [3:0]    dm_chan;
wire [12:0]   dm_carrier;
wire [7:0]    dm_symbol;
wire [1:0]    dm_class;

// register port
logic [11:0]  s_axi_awaddr = '0;
logic [2:0]   s_axi_awprot = '0;
logic         s_axi_awvalid = 1'b0;
wire          s_axi_awready;
logic [31:0]  s_axi_wdata = '0;
logic [3:0]   s_axi_wstrb = '0;
logic         s_axi_wvalid = 1'b0;
wire          s_axi_wready;
wire [1:0]    s_axi_bresp;
wire          s_axi_bvalid;
logic         s_axi_bready = READY_START;
logic [11:0]  s_axi_araddr = '0;
logic [2:0]   s_axi_arprot = '0;
logic         s_axi_arvalid = 1'b0;
wire          s_axi_arready;
wire [31:0]   s_axi_rdata;
wire [1:0]    s_axi_rresp;
wire          s_axi_rvalid;
logic         s_axi_rready = READY_START;

// test port
logic         scan_en = SCAN_EN_START;
logic [15:0]  scan_in = '0;
wire [15:0]   scan_out;
