// Control unit: AXI4-Lite slave on ctl_clk, and the core-side registers and frame free list on clk.
// Crossings are qualified by a strobe that the clk side derives from a ctl_clk toggle flop, so each one is an
// ordinary single-cycle path. The core reset is released on a strobe, and the AXI side answers core-side
// accesses with SLVERR while its strobe-aligned copy of that reset is asserted.
module dpe_ctl (
  input  logic        clk,
  input  logic        ctl_clk,
  input  logic        rst_n,
  input  logic        ctl_rst_n,

  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [11:0] axil_awaddr,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  input  logic [11:0] axil_araddr,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,

  output logic        core_reset,
  output logic        enable,

  output logic [8:0]  frame_count,
  input  logic        frame_pop,
  input  logic [1:0]  frame_pop_slot,
  output logic        frame_valid,
  output logic [1:0]  frame_slot,
  output logic [31:0] frame_number,

  input  logic [3:0]  slot_busy,
  input  logic        page_done,
  input  logic        subblock_error,
  input  logic        retry_sent
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  localparam logic [2:0] REG_ID = 3'd0;
  localparam logic [2:0] REG_CTRL = 3'd1;
  localparam logic [2:0] REG_STATUS = 3'd2;
  localparam logic [2:0] REG_FREE_PUSH = 3'd3;
  localparam logic [2:0] REG_PAGES = 3'd4;
  localparam logic [2:0] REG_ERRORS = 3'd5;
  localparam logic [2:0] REG_RETRIES = 3'd6;

  // Reset synchronizers
  logic ctl_run;
  logic core_run;
  logic ctl_reset;

  dpe_sync u_ctl_sync (
    .clk      (ctl_clk),
    .async_in (ctl_rst_n),
    .sync_out (ctl_run)
  );

  dpe_sync u_core_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (core_run)
  );

  assign ctl_reset = !ctl_run;

  // Phase toggle and strobe
  // The strobe is high in the clk cycle that starts a ctl_clk cycle. It stops while ctl_clk is in reset, so a core
  // reset that ends during a control reset is released at the first strobe after the control reset.
  logic phase_toggle;
  logic phase_sample;
  logic phase_previous;
  logic strobe;

  always_ff @(posedge ctl_clk) begin
    if (ctl_reset) begin
      phase_toggle <= 1'b0;
    end else begin
      phase_toggle <= !phase_toggle;
    end
  end

  always_ff @(posedge clk) begin
    phase_sample <= phase_toggle;
    phase_previous <= phase_sample;
    strobe <= phase_sample ^ phase_previous;
  end

  // Core reset, released on the strobe
  logic core_reset_view;

  always_ff @(posedge clk) begin
    if (!core_run) begin
      core_reset <= 1'b1;
    end else if (strobe) begin
      core_reset <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_run) begin
      core_reset_view <= 1'b1;
    end else if (strobe) begin
      core_reset_view <= core_reset;
    end
  end

  // AXI write channel
  logic        write_busy;
  logic        write_wait;
  logic [2:0]  write_register;
  logic        write_decode_error;
  logic        core_request;
  logic        core_request_push;
  logic [31:0] core_request_data;
  logic        core_write_error;

  always_comb begin
    write_decode_error = 1'b0;
    write_register = REG_ID;
    case (axil_awaddr)
      12'h000: write_register = REG_ID;
      12'h004: write_register = REG_CTRL;
      12'h008: write_register = REG_STATUS;
      12'h00C: write_register = REG_FREE_PUSH;
      12'h010: write_register = REG_PAGES;
      12'h014: write_register = REG_ERRORS;
      12'h018: write_register = REG_RETRIES;
      default: write_decode_error = 1'b1;
    endcase
  end

  always_ff @(posedge ctl_clk) begin
    if (ctl_reset) begin
      axil_awready <= 1'b0;
      axil_wready <= 1'b0;
      axil_bvalid <= 1'b0;
      axil_bresp <= RESP_OKAY;
      write_busy <= 1'b0;
      write_wait <= 1'b0;
      core_request <= 1'b0;
    end else begin
      axil_awready <= axil_awvalid && axil_wvalid && !axil_awready && !write_busy;
      axil_wready <= axil_awvalid && axil_wvalid && !axil_awready && !write_busy;
      core_request <= 1'b0;
      write_wait <= 1'b0;

      if (axil_awready) begin
        write_busy <= 1'b1;
        if (write_decode_error) begin
          axil_bvalid <= 1'b1;
          axil_bresp <= RESP_DECERR;
        end else if (write_register == REG_ID || write_register == REG_STATUS) begin
          axil_bvalid <= 1'b1;
          axil_bresp <= RESP_OKAY;
        end else if (core_reset_view) begin
          axil_bvalid <= 1'b1;
          axil_bresp <= RESP_SLVERR;
        end else if (write_register == REG_FREE_PUSH && axil_wstrb != 4'hF) begin
          axil_bvalid <= 1'b1;
          axil_bresp <= RESP_SLVERR;
        end else if (write_register == REG_FREE_PUSH || (write_register == REG_CTRL && axil_wstrb[0])) begin
          core_request <= 1'b1;
          write_wait <= 1'b1;
        end else begin
          axil_bvalid <= 1'b1;
          axil_bresp <= RESP_OKAY;
        end
      end

      // The core answers in the strobe cycle that starts the request's ctl_clk cycle
      if (write_wait) begin
        axil_bvalid <= 1'b1;
        axil_bresp <= core_write_error ? RESP_SLVERR : RESP_OKAY;
      end

      if (axil_bvalid && axil_bready) begin
        axil_bvalid <= 1'b0;
        write_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (axil_awready) begin
      core_request_push <= (write_register == REG_FREE_PUSH);
      core_request_data <= axil_wdata;
    end
  end

  // AXI read channel
  logic        read_busy;
  logic        read_wait;
  logic [2:0]  read_register;
  logic [2:0]  read_select;
  logic        read_decode_error;
  logic [31:0] core_read_data;

  always_comb begin
    read_decode_error = 1'b0;
    read_register = REG_ID;
    case (axil_araddr)
      12'h000: read_register = REG_ID;
      12'h004: read_register = REG_CTRL;
      12'h008: read_register = REG_STATUS;
      12'h00C: read_register = REG_FREE_PUSH;
      12'h010: read_register = REG_PAGES;
      12'h014: read_register = REG_ERRORS;
      12'h018: read_register = REG_RETRIES;
      default: read_decode_error = 1'b1;
    endcase
  end

  always_ff @(posedge ctl_clk) begin
    if (ctl_reset) begin
      axil_arready <= 1'b0;
      axil_rvalid <= 1'b0;
      axil_rresp <= RESP_OKAY;
      axil_rdata <= '0;
      read_busy <= 1'b0;
      read_wait <= 1'b0;
      read_select <= REG_ID;
    end else begin
      axil_arready <= axil_arvalid && !axil_arready && !read_busy;
      read_wait <= 1'b0;

      if (axil_arready) begin
        read_busy <= 1'b1;
        read_select <= read_register;
        if (read_decode_error) begin
          axil_rvalid <= 1'b1;
          axil_rresp <= RESP_DECERR;
          axil_rdata <= '0;
        end else if (read_register == REG_ID) begin
          axil_rvalid <= 1'b1;
          axil_rresp <= RESP_OKAY;
          axil_rdata <= 32'h4450_4531;
        end else if (core_reset_view && read_register != REG_STATUS) begin
          axil_rvalid <= 1'b1;
          axil_rresp <= RESP_SLVERR;
          axil_rdata <= '0;
        end else begin
          read_wait <= 1'b1;
        end
      end

      if (read_wait) begin
        axil_rvalid <= 1'b1;
        if (read_select == REG_STATUS && core_reset_view) begin
          axil_rresp <= RESP_OKAY;
          axil_rdata <= 32'h0000_0001;
        end else if (core_reset_view) begin
          axil_rresp <= RESP_SLVERR;
          axil_rdata <= '0;
        end else begin
          axil_rresp <= RESP_OKAY;
          axil_rdata <= core_read_data;
        end
      end

      if (axil_rvalid && axil_rready) begin
        axil_rvalid <= 1'b0;
        read_busy <= 1'b0;
      end
    end
  end

  // Free list
  logic [7:0]  free_head;
  logic [7:0]  free_tail;
  logic [8:0]  free_count;
  logic        push_pending;
  logic [31:0] push_data;
  logic        push_accept;
  logic        push_write;
  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address;

  assign push_accept = strobe && core_request && core_request_push && !core_reset && !push_pending && !free_count[8];
  assign push_write = push_pending && !frame_pop;
  assign ram_enable = frame_pop || push_write;
  assign ram_write = !frame_pop;
  assign ram_address = frame_pop ? free_head : free_tail;

  dpe_sp_ram #(
    .WIDTH (32)
  ) u_free_list (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (push_data),
    .read_data  (frame_number)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      free_head <= '0;
      free_tail <= '0;
      free_count <= '0;
      push_pending <= 1'b0;
      frame_valid <= 1'b0;
    end else begin
      frame_valid <= frame_pop;

      if (frame_pop) begin
        free_head <= free_head + 8'd1;
      end

      if (push_write) begin
        free_tail <= free_tail + 8'd1;
        push_pending <= 1'b0;
      end

      if (push_accept) begin
        push_pending <= 1'b1;
      end

      if (frame_pop && !push_write) begin
        free_count <= free_count - 9'd1;
      end else if (push_write && !frame_pop) begin
        free_count <= free_count + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push_accept) begin
      push_data <= core_request_data;
    end
    if (frame_pop) begin
      frame_slot <= frame_pop_slot;
    end
  end

  assign frame_count = free_count;

  // Core-side registers
  logic        clear_counters;
  logic [31:0] pages_count;
  logic [31:0] errors_count;
  logic [31:0] retries_count;

  assign clear_counters = strobe && core_request && !core_request_push && core_request_data[1];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      enable <= 1'b1;
    end else if (strobe && core_request && !core_request_push) begin
      enable <= core_request_data[0];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset || clear_counters) begin
      pages_count <= '0;
      errors_count <= '0;
      retries_count <= '0;
    end else begin
      if (page_done) begin
        pages_count <= pages_count + 32'd1;
      end
      if (subblock_error) begin
        errors_count <= errors_count + 32'd1;
      end
      if (retry_sent) begin
        retries_count <= retries_count + 32'd1;
      end
    end
  end

  // Answers to the control side, loaded on strobe cycles only
  always_ff @(posedge clk) begin
    if (strobe) begin
      core_write_error <= core_reset || (core_request_push && !push_accept);
      case (read_select)
        REG_CTRL: core_read_data <= {31'd0, enable};
        REG_STATUS: core_read_data <= {7'd0, free_count, 8'd0, slot_busy, 4'd0};
        REG_PAGES: core_read_data <= pages_count;
        REG_ERRORS: core_read_data <= errors_count;
        REG_RETRIES: core_read_data <= retries_count;
        default: core_read_data <= '0;
      endcase
    end
  end

endmodule
