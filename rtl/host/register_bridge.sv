// Register access from the host clock into one other domain
//
// We carry each access across with a request toggle and answer with an acknowledge toggle, while the
// address, data and answer sit in held registers on the sending side. The host side gives up with
// DOMAIN_RESET when the destination is in reset, enters reset during the access or gives no
// acknowledge within 256 host cycles. After giving up it answers DOMAIN_RESET at once until the far
// side has caught up with the toggles, so a late answer is never taken for a later access.
module register_bridge (
  input  logic        host_clk,
  input  logic        host_rst,
  input  logic        start,
  input  logic        write,
  input  logic [19:0] address,
  input  logic [31:0] write_data,
  output logic        done,
  output logic [31:0] read_data,
  output logic [2:0]  status,

  input  logic        destination_clk,
  input  logic        destination_rst,
  output logic        reg_request,
  output logic        reg_write,
  output logic [19:0] reg_address,
  output logic [31:0] reg_write_data,
  input  logic        reg_done,
  input  logic [31:0] reg_read_data,
  input  logic [2:0]  reg_status
);

  localparam logic [2:0] STATUS_DOMAIN_RESET = 3'd5;
  localparam int TIMEOUT = 256;

  // Toggles
  // The request toggle keeps its value through a host reset, so the far side never sees a request
  // that was not made. It starts from its configuration value, and the far side copies it while in
  // reset, so the two agree after power-on.
  /* verilator lint_off PROCASSINIT */
  logic request_toggle = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic acknowledge_toggle;

  // Host side: destination state
  logic [1:0] down_sync;
  logic [1:0] acknowledge_sync;
  logic       destination_down;
  logic       caught_up;
  logic       issue;
  logic       waiting;

  // Local reset copy, a cycle late, so host_rst itself drives only the issue gate. The gate looks
  // at both, which keeps issue off until the copy has released the state below.
  logic bridge_rst;

  (* keep *) always_ff @(posedge host_clk) bridge_rst <= host_rst;

  always_ff @(posedge host_clk) begin
    if (bridge_rst) down_sync <= 2'b11;
    else down_sync <= {down_sync[0], destination_rst};
  end

  // Tracks the far toggle through any reset
  always_ff @(posedge host_clk) acknowledge_sync <= {acknowledge_sync[0], acknowledge_toggle};

  assign destination_down = down_sync[1];
  assign caught_up = acknowledge_sync[1] == request_toggle;
  assign issue = !host_rst && !bridge_rst && start && !waiting && !destination_down && caught_up;

  // Host side: held access
  // These change only when an access is issued, so a far side still owing an answer keeps them.
  logic        held_write;
  logic [19:0] held_address;
  logic [31:0] held_write_data;

  always_ff @(posedge host_clk) begin
    if (issue) begin
      held_write <= write;
      held_address <= address;
      held_write_data <= write_data;
    end
  end

  // Host side: access
  logic [7:0]  wait_count;
  logic [31:0] answer_data;
  logic [2:0]  answer_status;

  always_ff @(posedge host_clk) begin
    if (issue) request_toggle <= !request_toggle;
  end

  always_ff @(posedge host_clk) begin
    if (bridge_rst) begin
      waiting <= 1'b0;
      wait_count <= '0;
      done <= 1'b0;
      read_data <= '0;
      status <= '0;
    end else begin
      done <= 1'b0;
      if (!waiting) begin
        if (start && (destination_down || !caught_up)) begin
          done <= 1'b1;
          read_data <= '0;
          status <= STATUS_DOMAIN_RESET;
        end else if (start) begin
          waiting <= 1'b1;
          wait_count <= '0;
        end
      end else if (destination_down || wait_count == 8'(TIMEOUT - 1)) begin
        waiting <= 1'b0;
        done <= 1'b1;
        read_data <= '0;
        status <= STATUS_DOMAIN_RESET;
      end else if (caught_up) begin
        waiting <= 1'b0;
        done <= 1'b1;
        read_data <= answer_data;
        status <= answer_status;
      end else begin
        wait_count <= wait_count + 1'b1;
      end
    end
  end

  // Destination side
  logic [1:0] request_sync;
  logic       busy;
  logic       target;
  logic       request_pulse;

  always_ff @(posedge destination_clk) request_sync <= {request_sync[0], request_toggle};

  // The answer registers read DOMAIN_RESET while the domain is in reset, so an acknowledge that
  // the reset itself produces carries that status.
  always_ff @(posedge destination_clk) begin
    if (destination_rst) begin
      busy <= 1'b0;
      target <= request_sync[1];
      acknowledge_toggle <= request_sync[1];
      request_pulse <= 1'b0;
      answer_data <= '0;
      answer_status <= STATUS_DOMAIN_RESET;
    end else begin
      request_pulse <= 1'b0;
      if (!busy && request_sync[1] != acknowledge_toggle) begin
        busy <= 1'b1;
        target <= request_sync[1];
        request_pulse <= 1'b1;
      end else if (busy && reg_done) begin
        busy <= 1'b0;
        acknowledge_toggle <= target;
        answer_data <= reg_read_data;
        answer_status <= reg_status;
      end
    end
  end

  // The reset is asserted asynchronously, so the pulse is gated with it to keep a request from
  // reaching a slave in its first reset cycle.
  assign reg_request = request_pulse && !destination_rst;

  // The held registers are stable from before the toggle until the acknowledge
  assign reg_write = held_write;
  assign reg_address = held_address;
  assign reg_write_data = held_write_data;

endmodule
