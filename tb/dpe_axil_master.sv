// AXI4-Lite master on ctl_clk, one transaction at a time
module dpe_axil_master
  import dpe_tb_pkg::*;
(
  input  logic        ctl_clk,
  input  logic        ctl_rst_n,

  output logic        axil_awvalid,
  input  logic        axil_awready,
  output logic [11:0] axil_awaddr,
  output logic        axil_wvalid,
  input  logic        axil_wready,
  output logic [31:0] axil_wdata,
  output logic [3:0]  axil_wstrb,
  input  logic        axil_bvalid,
  output logic        axil_bready,
  input  logic [1:0]  axil_bresp,
  output logic        axil_arvalid,
  input  logic        axil_arready,
  output logic [11:0] axil_araddr,
  input  logic        axil_rvalid,
  output logic        axil_rready,
  input  logic [31:0] axil_rdata,
  input  logic [1:0]  axil_rresp
);

  bit stalls = 0;
  bit judging = 0;
  int timeout_cycles = 400;
  stall_stream stall = new(32'h5eed0002);

  // A transfer cut short by a control reset reports this response
  localparam logic [2:0] ABORTED = 3'b100;

  initial begin
    axil_awvalid = 0;
    axil_awaddr = '0;
    axil_wvalid = 0;
    axil_wdata = '0;
    axil_wstrb = '0;
    axil_bready = 0;
    axil_arvalid = 0;
    axil_araddr = '0;
    axil_rready = 0;
  end

  function automatic void reseed(input int unsigned seed);
    stall = new(seed ^ 32'h00a11a11);
  endfunction

  // The caller posts a transfer and the clocked block below drives it from the next ctl_clk edge, also while
  // ctl_rst_n is still low, so that a bench can offer a transfer in the first cycle after a reset.
  typedef enum int {IDLE, ADDRESS, RESPONSE} state_t;

  state_t state = IDLE;
  bit request_posted = 0;
  bit request_write = 0;
  bit address_done = 0;
  bit data_done = 0;
  bit request_done = 0;
  int waited = 0;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [3:0] request_strobe;
  logic [31:0] result_data;
  logic [2:0] result_response;

  task automatic access(input bit is_write, input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, output logic [31:0] read_data, output logic [2:0] response);
    request_write = is_write;
    request_address = address;
    request_data = data;
    request_strobe = strobe;
    result_data = '0;
    result_response = ABORTED;
    request_done = 0;
    request_posted = 1;
    wait (request_done);
    read_data = result_data;
    response = result_response;
  endtask

  function automatic void finish_access();
    axil_awvalid <= 0;
    axil_wvalid <= 0;
    axil_arvalid <= 0;
    axil_bready <= 0;
    axil_rready <= 0;
    state = IDLE;
    request_done = 1;
  endfunction

  bit trace = 0;

  initial begin
    trace = $test$plusargs("trace");
  end

  always @(posedge ctl_clk) begin
    if (trace && state != IDLE) begin
      $display("axil %0d state %0d aw %0d%0d w %0d%0d b %0d%0d ar %0d%0d r %0d%0d", dpe_probe::now, state, axil_awvalid, axil_awready, axil_wvalid, axil_wready, axil_bvalid, axil_bready, axil_arvalid, axil_arready, axil_rvalid, axil_rready);
    end
    if (state != IDLE && !ctl_rst_n) begin
      finish_access();
    end else if (state == IDLE && request_posted) begin
      request_posted = 0;
      address_done = !request_write;
      data_done = !request_write;
      waited = 0;
      state = ADDRESS;
      if (request_write) begin
        axil_awvalid <= 1;
        axil_awaddr <= request_address;
        axil_wvalid <= 1;
        axil_wdata <= request_data;
        axil_wstrb <= request_strobe;
      end else begin
        axil_arvalid <= 1;
        axil_araddr <= request_address;
      end
    end else if (state == ADDRESS) begin
      if (request_write) begin
        if (axil_awvalid && axil_awready) begin
          address_done = 1;
          axil_awvalid <= 0;
        end
        if (axil_wvalid && axil_wready) begin
          data_done = 1;
          axil_wvalid <= 0;
        end
      end else if (axil_arvalid && axil_arready) begin
        address_done = 1;
        data_done = 1;
        axil_arvalid <= 0;
      end
      if (address_done && data_done) begin
        state = RESPONSE;
        waited = 0;
        if (request_write) begin
          axil_bready <= stalls ? stall.chance(50) : 1'b1;
        end else begin
          axil_rready <= stalls ? stall.chance(50) : 1'b1;
        end
      end else if (++waited > timeout_cycles) begin
        fail($sformatf("AXI %s of %h not accepted", request_write ? "write" : "read", request_address));
        finish_access();
      end
    end else if (state == RESPONSE) begin
      if (request_write && axil_bvalid && axil_bready) begin
        result_response = {1'b0, axil_bresp};
        finish_access();
      end else if (!request_write && axil_rvalid && axil_rready) begin
        result_response = {1'b0, axil_rresp};
        result_data = axil_rdata;
        finish_access();
      end else if (++waited > timeout_cycles) begin
        fail($sformatf("AXI %s of %h got no response", request_write ? "write" : "read", request_address));
        finish_access();
      end else if (request_write) begin
        axil_bready <= stalls ? stall.chance(50) : 1'b1;
      end else begin
        axil_rready <= stalls ? stall.chance(50) : 1'b1;
      end
    end
  end

  // Handshakes as the slave saw them at the last ctl_clk edge, for tasks that drive the ports themselves
  bit write_taken = 0;
  bit response_taken = 0;
  logic [1:0] response_code;
  event edge_sampled;

  always @(posedge ctl_clk) begin
    write_taken = axil_awvalid && axil_awready && axil_wvalid && axil_wready;
    response_taken = axil_bvalid && axil_bready;
    response_code = axil_bresp;
    -> edge_sampled;
  end

  // Two writes offered back to back, the second one while the first one's response is held off. The slave
  // must take the second write only after the first response has been accepted.
  task automatic overlapped_writes(input logic [11:0] first_address, input logic [31:0] first_data, input logic [11:0] second_address, input logic [31:0] second_data, input int hold_cycles, output logic [2:0] first_response, output logic [2:0] second_response);
    int count;

    first_response = ABORTED;
    second_response = ABORTED;
    wait (state == IDLE && !request_posted);
    @(edge_sampled);
    axil_awvalid <= 1;
    axil_awaddr <= first_address;
    axil_wvalid <= 1;
    axil_wdata <= first_data;
    axil_wstrb <= 4'hf;

    // First write, then the second one offered at once
    count = 0;
    do begin
      @(edge_sampled);
      if (++count > timeout_cycles) begin
        fail("overlapped writes: the first write was not accepted");
        finish_access();
        return;
      end
    end while (!write_taken);
    axil_awaddr <= second_address;
    axil_wdata <= second_data;

    repeat (hold_cycles) begin
      @(edge_sampled);
    end
    axil_bready <= 1;
    count = 0;
    do begin
      @(edge_sampled);
      if (++count > timeout_cycles) begin
        fail("overlapped writes: no response to the first write");
        finish_access();
        return;
      end
    end while (!response_taken);
    first_response = {1'b0, response_code};
    axil_bready <= 0;

    // Second write, once the first response is gone
    count = 0;
    do begin
      @(edge_sampled);
      if (++count > timeout_cycles) begin
        fail("overlapped writes: the second write was not accepted");
        finish_access();
        return;
      end
    end while (!write_taken);
    axil_awvalid <= 0;
    axil_wvalid <= 0;
    axil_bready <= 1;
    count = 0;
    do begin
      @(edge_sampled);
      if (++count > timeout_cycles) begin
        fail("overlapped writes: no response to the second write");
        finish_access();
        return;
      end
    end while (!response_taken);
    second_response = {1'b0, response_code};
    axil_bready <= 0;
  endtask

  // Protocol: a write's address and data are taken together, and the next write only after the previous response
  bit write_open = 0;

  always @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      write_open <= 0;
    end else if (judging) begin
      if ((axil_awvalid && axil_awready) != (axil_wvalid && axil_wready)) begin
        fail("write address and write data were taken in different cycles");
      end
      if (write_open && ((axil_awvalid && axil_awready) || (axil_wvalid && axil_wready))) begin
        fail("a write was taken before the previous write response was accepted");
      end
      if (axil_awvalid && axil_awready) begin
        write_open <= 1;
      end else if (axil_bvalid && axil_bready) begin
        write_open <= 0;
      end
    end
  end

  // Protocol: a response arrives only for a transfer in flight, and holds until taken
  logic [1:0] held_bresp;
  logic [1:0] held_rresp;
  logic [31:0] held_rdata;
  bit b_pending = 0;
  bit r_pending = 0;

  always @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      b_pending <= 0;
      r_pending <= 0;
    end else if (judging) begin
      if (b_pending && (!axil_bvalid || axil_bresp != held_bresp)) begin
        fail("axil_bvalid or axil_bresp changed before the response was taken");
      end
      if (r_pending && (!axil_rvalid || axil_rresp != held_rresp || axil_rdata != held_rdata)) begin
        fail("axil_rvalid, axil_rresp or axil_rdata changed before the response was taken");
      end
      b_pending <= axil_bvalid && !axil_bready;
      held_bresp <= axil_bresp;
      r_pending <= axil_rvalid && !axil_rready;
      held_rresp <= axil_rresp;
      held_rdata <= axil_rdata;
    end
  end

endmodule
