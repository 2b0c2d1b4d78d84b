// GUZHENG-DCMB partial-FFT diversity combiner
module dcmb #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_clk,
  input  logic         axi_rst_n,

  // FFT port, west edge
  input  logic         fft_valid,
  output logic         fft_ready,
  input  logic [127:0] fft_data,
  input  logic [3:0]   fft_chan,
  input  logic [12:0]  fft_carrier,
  input  logic [7:0]   fft_symbol,

  // demapper port, east edge
  output logic         dm_valid,
  input  logic         dm_ready,
  output logic [31:0]  dm_data,
  output logic [7:0]   dm_exp,
  output logic [3:0]   dm_chan,
  output logic [12:0]  dm_carrier,
  output logic [7:0]   dm_symbol,
  output logic [1:0]   dm_class,

  // AXI4-Lite register port
  input  logic [11:0]  s_axi_awaddr,
  input  logic [2:0]   s_axi_awprot,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic [2:0]   s_axi_arprot,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  // test
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int CHANNELS = 16;
  localparam int PHASE_BITS = $clog2(32 / LANES);
  localparam int SLOT_BITS = $clog2(16 * LANES);

  // chains are stitched after synthesis
  assign scan_out = '0;

  // resets
  logic core_rst;
  logic core_rst_soon;
  logic axi_rst;
  logic axi_rst_soon;

  dcmb_reset_sync u_core_reset (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_sync    (core_rst),
    .rst_soon    (core_rst_soon)
  );

  dcmb_reset_sync u_axi_reset (
    .clk         (axi_clk),
    .rst_n_async (axi_rst_n),
    .rst_sync    (axi_rst),
    .rst_soon    (axi_rst_soon)
  );

  // register block
  logic                  req_toggle;
  logic                  req_write;
  logic [11:0]           req_addr;
  logic [31:0]           req_wdata;
  logic [3:0]            req_wstrb;
  logic                  ack_toggle;
  logic                  resp_error;
  logic [31:0]           resp_rdata;
  logic [CHANNELS*32-1:0] chan_cfg;
  logic [CHANNELS-1:0]   chan_enable;
  logic                  flush;
  logic                  count_dropped;
  logic                  count_discarded;
  logic                  count_delivered;
  logic                  host_valid;
  logic [1:0]            host_op;
  logic [3:0]            host_chan;
  logic [5:0]            host_group;
  logic [4:0]            host_branch;
  logic [31:0]           host_wdata;
  logic [31:0]           init_weight;
  logic                  host_done;
  logic                  host_error;
  logic [31:0]           host_rdata;
  logic [CHANNELS-1:0]   chan_busy;

  dcmb_axi u_axi (
    .axi_clk       (axi_clk),
    .axi_rst       (axi_rst),
    .core_rst      (core_rst),
    .axi_rst_soon  (axi_rst_soon),
    .core_rst_soon (core_rst_soon),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .req_toggle    (req_toggle),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .req_wstrb     (req_wstrb),
    .ack_toggle    (ack_toggle),
    .resp_error    (resp_error),
    .resp_rdata    (resp_rdata)
  );

  dcmb_regs u_regs (
    .clk             (clk),
    .rst             (core_rst),
    .req_toggle      (req_toggle),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .req_wstrb       (req_wstrb),
    .ack_toggle      (ack_toggle),
    .resp_error      (resp_error),
    .resp_rdata      (resp_rdata),
    .chan_cfg        (chan_cfg),
    .flush           (flush),
    .count_dropped   (count_dropped),
    .count_discarded (count_discarded),
    .count_delivered (count_delivered),
    .host_valid      (host_valid),
    .host_op         (host_op),
    .host_chan       (host_chan),
    .host_group      (host_group),
    .host_branch     (host_branch),
    .host_wdata      (host_wdata),
    .init_weight     (init_weight),
    .host_done       (host_done),
    .host_error      (host_error),
    .host_rdata      (host_rdata),
    .chan_busy       (chan_busy)
  );

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_enable
    assign chan_enable[channel] = chan_cfg[32*channel];
  end

  // input stage
  logic                 buf_we;
  logic [0:0]           buf_lane;
  logic [6:0]           buf_addr;
  logic [127:0]         buf_data;
  logic                 commit_valid;
  logic [SLOT_BITS-1:0] commit_slot;
  logic [3:0]           commit_chan;
  logic [12:0]          commit_carrier;
  logic [7:0]           commit_symbol;
  logic                 commit_run_start;
  logic                 commit_run_last;
  logic                 flush_mark;
  logic                 slot_free;
  logic                 run_push;
  logic [3:0]           run_chan;
  logic [5:0]           run_group;

  dcmb_input #(.LANES(LANES)) u_input (
    .clk              (clk),
    .rst              (core_rst),
    .rst_soon         (core_rst_soon),
    .fft_valid        (fft_valid),
    .fft_ready        (fft_ready),
    .fft_data         (fft_data),
    .fft_chan         (fft_chan),
    .fft_carrier      (fft_carrier),
    .fft_symbol       (fft_symbol),
    .chan_enable      (chan_enable),
    .flush            (flush),
    .count_dropped    (count_dropped),
    .count_discarded  (count_discarded),
    .buf_we           (buf_we),
    .buf_lane         (buf_lane),
    .buf_addr         (buf_addr),
    .buf_data         (buf_data),
    .commit_valid     (commit_valid),
    .commit_slot      (commit_slot),
    .commit_chan      (commit_chan),
    .commit_carrier   (commit_carrier),
    .commit_symbol    (commit_symbol),
    .commit_run_start (commit_run_start),
    .commit_run_last  (commit_run_last),
    .flush_mark       (flush_mark),
    .slot_free        (slot_free),
    .run_push         (run_push),
    .run_chan         (run_chan),
    .run_group        (run_group)
  );

  // sequencer
  logic [1:0]                    bank_loaded;
  logic [1:0]                    bank_drained;
  logic                          out_credit;
  logic [LANES-1:0]              lane_enable;
  logic                          slicer_enable;
  logic [PHASE_BITS-1:0]         phase;
  logic [2:0]                    flight_valid;
  logic [2:0][SLOT_BITS-1:0]     flight_slot;
  logic [1:0]                    flight_bank;
  logic [3:0]                    start_chan;
  logic [12:0]                   start_carrier;
  logic [7:0]                    start_symbol;

  dcmb_sequencer #(.LANES(LANES)) u_sequencer (
    .clk              (clk),
    .rst              (core_rst),
    .commit_valid     (commit_valid),
    .commit_slot      (commit_slot),
    .commit_chan      (commit_chan),
    .commit_carrier   (commit_carrier),
    .commit_symbol    (commit_symbol),
    .commit_run_start (commit_run_start),
    .commit_run_last  (commit_run_last),
    .flush_mark       (flush_mark),
    .slot_free        (slot_free),
    .bank_loaded      (bank_loaded),
    .bank_drained     (bank_drained),
    .out_credit       (out_credit),
    .lane_enable      (lane_enable),
    .slicer_enable    (slicer_enable),
    .phase            (phase),
    .flight_valid     (flight_valid),
    .flight_slot      (flight_slot),
    .flight_bank      (flight_bank),
    .start_chan       (start_chan),
    .start_carrier    (start_carrier),
    .start_symbol     (start_symbol)
  );

  // weight store
  logic                 load_valid;
  logic                 load_bank;
  logic [2:0]           load_index;
  logic [LANES*128-1:0] load_data;
  logic                 wb_req;
  logic                 wb_bank;
  logic [2:0]           wb_index;
  logic [LANES*128-1:0] wb_data;

  dcmb_wstore #(.LANES(LANES)) u_wstore (
    .clk          (clk),
    .rst          (core_rst),
    .test_enable  (scan_en),
    .chan_enable  (chan_enable),
    .host_valid   (host_valid),
    .host_op      (host_op),
    .host_chan    (host_chan),
    .host_group   (host_group),
    .host_branch  (host_branch),
    .host_wdata   (host_wdata),
    .init_weight  (init_weight),
    .host_done    (host_done),
    .host_error   (host_error),
    .host_rdata   (host_rdata),
    .chan_busy    (chan_busy),
    .run_push     (run_push),
    .run_chan     (run_chan),
    .run_group    (run_group),
    .bank_loaded  (bank_loaded),
    .bank_drained (bank_drained),
    .load_valid   (load_valid),
    .load_bank    (load_bank),
    .load_index   (load_index),
    .load_data    (load_data),
    .wb_req       (wb_req),
    .wb_bank      (wb_bank),
    .wb_index     (wb_index),
    .wb_data      (wb_data)
  );

  // lanes
  logic [LANES-1:0][37:0] lane_sum_real;
  logic [LANES-1:0][37:0] lane_sum_imag;
  logic [LANES-1:0][36:0] lane_power;
  logic [31:0]            update_value;
  logic                   update_apply;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    dcmb_lane #(.LANES(LANES), .INDEX(lane)) u_lane (
      .clk           (clk),
      .rst           (core_rst),
      .test_enable   (scan_en),
      .loop_enable   (lane_enable[lane]),
      .phase         (phase),
      .flight_valid  (flight_valid),
      .flight_slot   (flight_slot),
      .flight_bank   (flight_bank),
      .buf_we        (buf_we),
      .buf_lane      (buf_lane),
      .buf_addr      (buf_addr),
      .buf_data      (buf_data),
      .load_valid    (load_valid),
      .load_bank     (load_bank),
      .load_index    (load_index),
      .load_data     (load_data[128*lane +: 128]),
      .wb_req        (wb_req),
      .wb_bank       (wb_bank),
      .wb_index      (wb_index),
      .wb_data       (wb_data[128*lane +: 128]),
      .lane_sum_real (lane_sum_real[lane]),
      .lane_sum_imag (lane_sum_imag[lane]),
      .lane_power    (lane_power[lane]),
      .update_value  (update_value),
      .update_apply  (update_apply)
    );
  end

  // slicer
  logic        out_valid;
  logic [31:0] out_data;
  logic [7:0]  out_exp;
  logic [3:0]  out_chan;
  logic [12:0] out_carrier;
  logic [7:0]  out_symbol;
  logic [1:0]  out_class;

  dcmb_slicer #(.LANES(LANES)) u_slicer (
    .clk           (clk),
    .rst           (core_rst),
    .loop_enable   (slicer_enable),
    .phase         (phase),
    .start_valid   (flight_valid[0]),
    .start_chan    (start_chan),
    .start_carrier (start_carrier),
    .start_symbol  (start_symbol),
    .chan_cfg      (chan_cfg),
    .lane_sum_real (lane_sum_real),
    .lane_sum_imag (lane_sum_imag),
    .lane_power    (lane_power),
    .update_value  (update_value),
    .update_apply  (update_apply),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_exp       (out_exp),
    .out_chan      (out_chan),
    .out_carrier   (out_carrier),
    .out_symbol    (out_symbol),
    .out_class     (out_class)
  );

  // output formatter
  dcmb_output u_output (
    .clk             (clk),
    .rst             (core_rst),
    .push            (out_valid),
    .push_data       (out_data),
    .push_exp        (out_exp),
    .push_chan       (out_chan),
    .push_carrier    (out_carrier),
    .push_symbol     (out_symbol),
    .push_class      (out_class),
    .credit          (out_credit),
    .count_delivered (count_delivered),
    .dm_valid        (dm_valid),
    .dm_ready        (dm_ready),
    .dm_data         (dm_data),
    .dm_exp          (dm_exp),
    .dm_chan         (dm_chan),
    .dm_carrier      (dm_carrier),
    .dm_symbol       (dm_symbol),
    .dm_class        (dm_class)
  );

endmodule
