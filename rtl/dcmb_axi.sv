// AXI4-Lite front end of the register block, on axi_clk.
// It serves one command at a time. A command is offered to the core by
// flipping req_toggle with the payload beside it, and the response goes out
// once ack_toggle has come back equal to req_toggle. The readies rise for a
// single cycle after the valids have been seen, so AW and W always move
// together and every ready leaves a register. An offer is made only when
// neither reset is asserted or about to be: core_rst_soon covers the next
// two clk edges, which is the one axi_clk cycle that the offer lasts, and
// axi_rst_soon the next two axi_clk edges. So no request is taken while the
// core or the port is in reset.
module dcmb_axi (
  input  logic        axi_clk,
  input  logic        axi_rst,
  input  logic        core_rst,
  input  logic        axi_rst_soon,
  input  logic        core_rst_soon,

  input  logic [11:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic        req_toggle,
  output logic        req_write,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,
  input  logic        ack_toggle,
  input  logic        resp_error,
  input  logic [31:0] resp_rdata
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic write_offered;
  logic read_offered;
  logic busy;
  logic busy_write;
  logic ack_match;
  logic idle;
  logic can_offer;
  logic write_both_valid;
  logic write_taken;
  logic read_taken;
  logic response_due;

  // PROT carries nothing for this block
  logic unused_prot;
  assign unused_prot = ^{s_axi_awprot, s_axi_arprot};

  assign s_axi_awready = write_offered;
  assign s_axi_wready = write_offered;
  assign s_axi_arready = read_offered;

  // Nothing is outstanding in the core while the toggles agree. After an AXI
  // reset this is also what holds the readies low until an old command is done.
  assign ack_match = ack_toggle == req_toggle;

  assign idle = !write_offered && !read_offered && !busy && !s_axi_bvalid && !s_axi_rvalid;
  assign can_offer = idle && ack_match && !core_rst_soon && !axi_rst_soon;
  assign write_both_valid = s_axi_awvalid && s_axi_wvalid;
  assign write_taken = write_offered && write_both_valid && !axi_rst;
  assign read_taken = read_offered && s_axi_arvalid && !axi_rst;
  assign response_due = busy && ack_match;

  // offers and command state
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      write_offered <= 1'b0;
      read_offered <= 1'b0;
      busy <= 1'b0;
      busy_write <= 1'b0;
    end else begin
      write_offered <= can_offer && write_both_valid;
      read_offered <= can_offer && !write_both_valid && s_axi_arvalid;
      if (write_taken || read_taken) begin
        busy <= 1'b1;
        busy_write <= write_taken;
      end else if (response_due) begin
        busy <= 1'b0;
      end
    end
  end

  // Request toggle and payload survive an AXI reset alone, so the core never
  // sees a false edge. They clear only while the core is in reset as well,
  // since the core then copies the toggle back every cycle.
  always_ff @(posedge axi_clk) begin
    if (axi_rst && core_rst) begin
      req_toggle <= 1'b0;
      req_write <= 1'b0;
      req_addr <= '0;
      req_wdata <= '0;
      req_wstrb <= '0;
    end else if (write_taken) begin
      req_toggle <= !req_toggle;
      req_write <= 1'b1;
      req_addr <= s_axi_awaddr;
      req_wdata <= s_axi_wdata;
      req_wstrb <= s_axi_wstrb;
    end else if (read_taken) begin
      req_toggle <= !req_toggle;
      req_write <= 1'b0;
      req_addr <= s_axi_araddr;
      req_wdata <= '0;
      req_wstrb <= '0;
    end
  end

  // write response
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
    end else if (response_due && busy_write) begin
      s_axi_bvalid <= 1'b1;
      s_axi_bresp <= resp_error ? RESP_SLVERR : RESP_OKAY;
    end else if (s_axi_bready) begin
      s_axi_bvalid <= 1'b0;
    end
  end

  // read response
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= RESP_OKAY;
      s_axi_rdata <= '0;
    end else if (response_due && !busy_write) begin
      s_axi_rvalid <= 1'b1;
      s_axi_rresp <= resp_error ? RESP_SLVERR : RESP_OKAY;
      s_axi_rdata <= resp_rdata;
    end else if (s_axi_rready) begin
      s_axi_rvalid <= 1'b0;
    end
  end

  // one command at a time
  always_ff @(posedge axi_clk) begin
    if (!axi_rst) begin
      assert (!(write_offered && read_offered))
        else $error("write and read offered together");
      assert (!(busy && (s_axi_bvalid || s_axi_rvalid)))
        else $error("response held while a command is in the core");
      assert (!((write_offered || read_offered) && core_rst))
        else $error("request offered while the core is in reset");
    end
  end

endmodule
