module top_regs (
  input  logic        clk_ahb,
  input  logic        ahb_rst_n,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_irq,

  input  logic        clk_core,
  input  logic        core_rst_n,
  output logic [3:0]  lane_enable,
  output logic        bist_start,
  input  logic        hdr_error,
  input  logic        seg_error,
  input  logic        pkt_error,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [15:0] bist_fail,
  input  logic [3:0]  lane_busy,
  input  logic        feeder_busy,
  input  logic [31:0] block_gray
);

  localparam logic [31:0] ID_VALUE = 32'h5431_4400;

  localparam logic [2:0] ADDR_ID = 3'd0;
  localparam logic [2:0] ADDR_CTRL = 3'd1;
  localparam logic [2:0] ADDR_STATUS = 3'd2;
  localparam logic [2:0] ADDR_ERR = 3'd3;
  localparam logic [2:0] ADDR_IRQ_EN = 3'd4;
  localparam logic [2:0] ADDR_BLOCK_COUNT = 3'd5;
  localparam logic [2:0] ADDR_BIST_CTRL = 3'd6;
  localparam logic [2:0] ADDR_BIST_RESULT = 3'd7;

  logic        core_alive;
  logic [3:0]  core_settle;
  logic        request_sync;
  logic        request_taken;
  logic [2:0]  error_toggle;
  logic        done_toggle;

  logic        ahb_ready;
  logic [3:0]  ahb_settle;
  logic        core_alive_port;
  logic        access;
  logic        read_access;
  logic        read_phase;
  logic        read_waiting;
  logic [2:0]  read_index;
  logic        write_taken;
  logic        write_held;
  logic        write_phase;
  logic [2:0]  write_index;
  logic        write_ctrl;
  logic        write_err;
  logic        write_irq_en;
  logic        write_bist;

  logic [3:0]  ctrl_lane_enable;
  logic [3:0]  ctrl_lane_enable_next;
  logic [4:0]  err;
  logic [4:0]  err_next;
  logic [4:0]  err_set;
  logic [4:0]  irq_en;
  logic [4:0]  irq_en_next;
  logic        request_next;
  logic        bist_busy_status;
  logic        bist_busy_core;
  logic        start_accept;
  logic        request;
  logic        taken_sync;
  logic [15:0] bist_result;
  logic [15:0] bist_result_next;

  logic        core_alive_sync;
  logic        core_alive_seen;
  logic        core_reset_seen;
  logic [3:0]  event_sync;
  logic [3:0]  event_seen;
  logic [3:0]  event_prior;
  logic [3:0]  event_pulse;
  logic        events_open;
  logic [1:0]  count_seen;
  logic [1:0]  count_prior;
  logic        count_step;
  logic        done_accept;
  logic [5:0]  status_sync;
  logic [31:0] gray_sync;
  logic [31:0] block_count;
  logic [31:0] read_value;
  logic [7:0]  revision;

  // core side liveness, 0 only in reset, so the ahb side ignores toggles that the reset clears
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_alive <= 1'b0;
    end else begin
      core_alive <= 1'b1;
    end
  end

  sync_2ff #(.WIDTH(4)) u_lane_enable_sync (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .d(ctrl_lane_enable),
    .q(lane_enable)
  );

  // bist request, a level held until the result returns, acknowledged by a level.
  // after its own reset the core waits until the ahb side has seen that reset and
  // withdrawn the request it abandoned, so the run is not started again
  sync_2ff #(.WIDTH(1)) u_request_sync (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .d(request),
    .q(request_sync)
  );

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_settle <= 4'd0;
      request_taken <= 1'b0;
    end else begin
      if (core_settle != 4'hf) begin
        core_settle <= core_settle + 4'd1;
      end
      request_taken <= request_sync & (request_taken | bist_start);
    end
  end

  assign bist_start = request_sync & ~request_taken & ~bist_busy & (core_settle == 4'hf);

  // event toggles, and the bist busy level from a flop, because the sequencer decodes it from its state
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      error_toggle <= 3'd0;
      done_toggle <= 1'b0;
      bist_busy_core <= 1'b0;
    end else begin
      error_toggle <= error_toggle ^ {pkt_error, seg_error, hdr_error};
      done_toggle <= done_toggle ^ bist_done;
      bist_busy_core <= bist_busy;
    end
  end

  // ahb side liveness
  always_ff @(posedge clk_ahb or negedge ahb_rst_n) begin
    if (!ahb_rst_n) begin
      ahb_settle <= 4'd0;
    end else begin
      ahb_settle <= {ahb_settle[2:0], 1'b1};
    end
  end

  // The port stays not ready for four edges after the domain leaves reset, so that a read
  // waiting on it finds the STATUS and BLOCK_COUNT synchronizers refilled even when their
  // first stage resolves a cycle late.
  assign ahb_ready = ahb_settle[3];
  assign ahb_hreadyout = ahb_ready;

  // crossings from the core
  sync_2ff #(.WIDTH(5)) u_event_sync (
    .clk(clk_ahb),
    .rst_n(ahb_rst_n),
    .d({core_alive, done_toggle, error_toggle}),
    .q({core_alive_sync, event_sync})
  );

  sync_2ff #(.WIDTH(7)) u_status_sync (
    .clk(clk_ahb),
    .rst_n(ahb_rst_n),
    .d({request_taken, bist_busy_core, feeder_busy, lane_busy}),
    .q({taken_sync, status_sync})
  );

  sync_2ff #(.WIDTH(32)) u_count_sync (
    .clk(clk_ahb),
    .rst_n(ahb_rst_n),
    .d(block_gray),
    .q(gray_sync)
  );

  always_ff @(posedge clk_ahb or negedge ahb_rst_n) begin
    if (!ahb_rst_n) begin
      core_alive_seen <= 1'b0;
      event_seen <= 4'd0;
      event_prior <= 4'd0;
      count_seen <= 2'd0;
      count_prior <= 2'd0;
    end else begin
      core_alive_seen <= core_alive_sync;
      event_seen <= event_sync;
      event_prior <= event_seen;
      count_seen <= block_count[1:0];
      count_prior <= count_seen;
    end
  end

  assign events_open = core_alive_sync & core_alive_seen & ahb_settle[3];
  assign event_pulse = (event_seen ^ event_prior) & {4{events_open}};

  // Blocks counted on consecutive core edges can reach the ahb side as one step of 2, so a
  // counted block is a change in either of the count's two lowest bits. A core reset returns
  // the count to 0 while core_alive is low, and the count and core_alive cross by separate
  // synchronizers one cycle apart at most: the step is seen a cycle after the count's
  // synchronizer, inside the mask either way.
  assign count_step = |(count_seen ^ count_prior) & events_open;

  // gray to binary, prefix xor in five levels
  always_comb begin
    block_count = gray_sync;
    for (int shift = 1; shift < 32; shift = shift * 2) begin
      block_count = block_count ^ (block_count >> shift);
    end
  end

  // core reset as the port sees it, not cleared by the ahb reset
  sync_2ff #(.WIDTH(1)) u_alive_port_sync (
    .clk(clk_ahb),
    .rst_n(1'b1),
    .d(core_alive),
    .q(core_alive_port)
  );

  // address phase, taken by the bus even while the port is in reset
  assign access = ahb_hsel & ahb_hready & ahb_htrans[1] & (ahb_haddr[11:5] == 7'd0);
  assign read_access = access & ~ahb_hwrite;

  // Kept without the ahb reset, since the bus can take an address phase for this port in
  // its reset while another slave drives hready, and the data phase then waits for the port.
  always_ff @(posedge clk_ahb) begin
    if (ahb_ready || ahb_hready) begin
      read_phase <= read_access;
      write_index <= ahb_haddr[4:2];
    end
  end

  // a write whose data phase the reset cuts is dropped, as if done before the reset
  always_ff @(posedge clk_ahb or negedge ahb_rst_n) begin
    if (!ahb_rst_n) begin
      write_taken <= 1'b0;
    end else if (ahb_ready || ahb_hready) begin
      write_taken <= access & ahb_hwrite;
    end
  end

  // A write taken in reset waits for the port, unless the core domain is in reset too.
  // Nothing on the bus tells a waiting write from this flop's state at power-up, so a
  // reset of both domains has to clear it.
  always_ff @(posedge clk_ahb) begin
    if (!ahb_settle[0] && ahb_hready) begin
      write_held <= access & ahb_hwrite;
    end else if (ahb_ready || !core_alive_port) begin
      write_held <= 1'b0;
    end
  end

  assign write_phase = (write_taken | write_held) & ahb_ready;

  // data phase writes
  assign write_ctrl = write_phase & (write_index == ADDR_CTRL);
  assign write_err = write_phase & (write_index == ADDR_ERR);
  assign write_irq_en = write_phase & (write_index == ADDR_IRQ_EN);
  assign write_bist = write_phase & (write_index == ADDR_BIST_CTRL);

  assign done_accept = event_pulse[3] & request;
  assign err_set = {count_step, done_accept, event_pulse[2:0]};

  assign ctrl_lane_enable_next = write_ctrl ? ahb_hwdata[3:0] : ctrl_lane_enable;
  assign irq_en_next = write_irq_en ? ahb_hwdata[4:0] : irq_en;
  assign err_next = (err & ~(write_err ? ahb_hwdata[4:0] : 5'd0)) | err_set;

  // bist request, withdrawn by its result or by a core reset
  assign core_reset_seen = core_alive_seen & ~core_alive_sync;
  assign bist_busy_status = request | taken_sync | status_sync[5];
  assign start_accept = write_bist & ahb_hwdata[0] & ~bist_busy_status;
  assign request_next = start_accept | (request & ~done_accept & ~core_reset_seen);
  assign bist_result_next = start_accept ? 16'd0 : (done_accept ? bist_fail : bist_result);

  always_ff @(posedge clk_ahb or negedge ahb_rst_n) begin
    if (!ahb_rst_n) begin
      ctrl_lane_enable <= 4'hf;
      err <= 5'd0;
      irq_en <= 5'd0;
      request <= 1'b0;
      bist_result <= 16'd0;
      ahb_irq <= 1'b0;
    end else begin
      ctrl_lane_enable <= ctrl_lane_enable_next;
      err <= err_next;
      irq_en <= irq_en_next;
      request <= request_next;
      bist_result <= bist_result_next;
      ahb_irq <= |(err_next & irq_en_next);
    end
  end

  // Each revision bit is a tie cell of its own, which the layout keeps beside a
  // spare cell of the other value, so that a change in metal alone can set the bit.
  // Metal revision 0x40: bit 6 is high.
  tie_low u_revision_0 (.low(revision[0]));
  tie_low u_revision_1 (.low(revision[1]));
  tie_low u_revision_2 (.low(revision[2]));
  tie_low u_revision_3 (.low(revision[3]));
  tie_low u_revision_4 (.low(revision[4]));
  tie_low u_revision_5 (.low(revision[5]));
  tie_high u_revision_6 (.high(revision[6]));
  tie_low u_revision_7 (.low(revision[7]));

  // a read waiting on the port is read again on each edge until the port is ready
  assign read_waiting = read_phase & ~ahb_ready;
  assign read_index = read_waiting ? write_index : ahb_haddr[4:2];

  // reads see this cycle's write, so a read right behind a write returns the new value
  always_comb begin
    case (read_index)
      ADDR_ID: read_value = {ID_VALUE[31:8], revision};
      ADDR_CTRL: read_value = {28'd0, ctrl_lane_enable_next};
      ADDR_STATUS: read_value = {26'd0, request_next | taken_sync | status_sync[5], status_sync[4:0]};
      ADDR_ERR: read_value = {27'd0, err_next};
      ADDR_IRQ_EN: read_value = {27'd0, irq_en_next};
      ADDR_BLOCK_COUNT: read_value = block_count;
      ADDR_BIST_RESULT: read_value = {16'd0, bist_result_next};
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk_ahb or negedge ahb_rst_n) begin
    if (!ahb_rst_n) begin
      ahb_hrdata <= 32'd0;
    end else begin
      ahb_hrdata <= (read_access | read_waiting) ? read_value : 32'd0;
    end
  end

endmodule
