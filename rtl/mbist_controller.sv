// Memory test controller
module mbist_controller
  import thornbill_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          request,
  input  logic                          enable,
  input  logic                          activity,

  output mbist_command_t                command,
  input  logic [MBIST_MACROS-1:0]       fail,

  output logic                          active,
  output logic                          busy,
  output logic                          answer,
  output logic                          ran,
  output logic [MBIST_MACROS-1:0]       fail_map,
  output logic [3:0]                    first_macro,
  output logic                          first_port,
  output logic [7:0]                    first_address,
  output logic [MBIST_RECORD_BITS-1:0]  first_record
);

  // Cycles without decoder activity after which no page is in flight. The activity signals leave gaps of a few
  // cycles between a page's stages.
  localparam int QUIET_CYCLES = 64;
  localparam int QUIET_BITS = $clog2(QUIET_CYCLES + 1);
  localparam int SETTLE_CYCLES = 3;
  localparam int DRAIN_CYCLES = 10;
  // Cycles from a read's command leaving this block to its compare's failure in the fail samples
  localparam int FAIL_LATENCY = 6;

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    RUN,
    DRAIN,
    UNLOAD,
    LEAVE,
    ANSWER
  } state_t;

  state_t                   state;
  state_t                   state_next;
  logic                     request_sync;
  logic                     request_seen;
  logic                     request_rise;
  logic                     taking;
  logic [QUIET_BITS-1:0]    quiet;
  logic                     quiet_load;
  logic                     quiet_clk;
  logic                     decoder_idle;
  logic                     unit_load;
  logic                     unit_clk;

  logic [5:0]               wait_count;
  logic                     group;
  logic                     port;
  logic                     checkerboard;
  logic [2:0]               element;
  logic [7:0]               address;
  logic                     operation;
  logic                     last_operation;
  logic                     last_address;
  logic                     last_element;
  logic                     last_access;
  mbist_command_t           access_command;

  logic [MBIST_MACROS-1:0]  fail_sample;
  logic [MBIST_MACROS-1:0]  new_fail;
  logic [3:0]               lowest_new;
  logic                     watching;
  logic [1:0]               unload_delay;
  logic [8:0]               issued [FAIL_LATENCY];
  logic [7:0]               command_address;
  logic                     result_load;
  logic                     result_clk;

  // Take the request from the APB domain on its rising edge only. The synchronizer and the seen flop reset to
  // 1, so a request left high across a core reset starts nothing.
  synchronizer #(
    .STAGES(2),
    .RESET_VALUE(1'b1)
  ) u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request),
    .q(request_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b1;
    end else begin
      request_seen <= request_sync;
    end
  end

  assign request_rise = request_sync && !request_seen;
  assign taking = (state == IDLE) && request_rise;

  // Count the quiet cycles since the decoder's last activity. While pages flow the counter rests at zero.
  assign quiet_load = activity ? (quiet != '0) : (quiet != QUIET_BITS'(QUIET_CYCLES));

  clock_gate u_quiet_gate (
    .clk(clk),
    .enable(quiet_load),
    .test_enable(scan_en),
    .gated_clk(quiet_clk)
  );

  always_ff @(posedge quiet_clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet <= QUIET_BITS'(QUIET_CYCLES);
    end else begin
      quiet <= activity ? '0 : quiet + 1'b1;
    end
  end

  assign decoder_idle = (quiet == QUIET_BITS'(QUIET_CYCLES));

  // Walk the passes: group, port, background, element, address, operation
  assign last_operation = (element == 3'd0) || (element == 3'd5) || operation;
  assign last_address = (address == 8'd255);
  assign last_element = (element == 3'd5);
  assign last_access = last_operation && last_address && last_element && checkerboard && port && group;

  always_comb begin
    access_command = '0;
    access_command.mode = 1'b1;
    access_command.access = 1'b1;
    access_command.write = (element == 3'd0) || operation;
    access_command.port = port;
    access_command.group = group;
    access_command.invert = operation ? ((element == 3'd1) || (element == 3'd3))
                                      : ((element == 3'd2) || (element == 3'd4));
    access_command.checkerboard = checkerboard;
    access_command.first = (address == 8'd0) && !operation;
    access_command.down = (element == 3'd3) || (element == 3'd4);
    access_command.step = last_operation;
  end

  // Sequence the test
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (request_rise) begin
          state_next = (enable || !decoder_idle) ? ANSWER : ENTER;
        end
      end
      ENTER: begin
        if (wait_count == 6'(SETTLE_CYCLES - 1)) begin
          state_next = RUN;
        end
      end
      RUN: begin
        if (last_access) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (wait_count == 6'(DRAIN_CYCLES - 1)) begin
          state_next = (fail_map != '0) ? UNLOAD : LEAVE;
        end
      end
      UNLOAD: begin
        if ((wait_count >= 6'(MBIST_RECORD_BITS)) && !command.unload && (unload_delay == '0)) begin
          state_next = LEAVE;
        end
      end
      LEAVE: begin
        if (wait_count == 6'(SETTLE_CYCLES - 1)) begin
          state_next = ANSWER;
        end
      end
      ANSWER: begin
        if (!request_sync) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  assign unit_load = (state != IDLE) || request_rise;

  clock_gate u_unit_gate (
    .clk(clk),
    .enable(unit_load),
    .test_enable(scan_en),
    .gated_clk(unit_clk)
  );

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      active <= 1'b0;
      busy <= 1'b0;
      answer <= 1'b0;
    end else begin
      state <= state_next;
      wait_count <= (state_next != state) ? '0 : wait_count + 6'd1;
      active <= (state_next != IDLE) && (state_next != ANSWER);
      busy <= (state_next != IDLE);
      answer <= (state_next == ANSWER);
    end
  end

  // Step the pass counters, one access a cycle
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      group <= 1'b0;
      port <= 1'b0;
      checkerboard <= 1'b0;
      element <= '0;
      address <= '0;
      operation <= 1'b0;
    end else if (state != RUN) begin
      group <= 1'b0;
      port <= 1'b0;
      checkerboard <= 1'b0;
      element <= '0;
      address <= '0;
      operation <= 1'b0;
    end else if (!last_operation) begin
      operation <= 1'b1;
    end else begin
      operation <= 1'b0;
      address <= address + 8'd1;
      if (last_address) begin
        element <= last_element ? 3'd0 : element + 3'd1;
        if (last_element) begin
          checkerboard <= !checkerboard;
          if (checkerboard) begin
            port <= !port;
            if (port) begin
              group <= !group;
            end
          end
        end
      end
    end
  end

  // Broadcast the command from a register, so the wire to every macro has a whole cycle. The address that the
  // macros take stays here, for the failure record.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      command <= '0;
      command_address <= '0;
    end else begin
      command_address <= access_command.down ? ~address : address;
      command <= '0;
      case (state)
        ENTER, DRAIN: begin
          command.mode <= 1'b1;
        end
        RUN: begin
          command <= access_command;
        end
        UNLOAD: begin
          command.mode <= 1'b1;
          command.unload <= (wait_count < 6'(MBIST_RECORD_BITS));
        end
        default: begin
        end
      endcase
    end
  end

  // Follow each command's port and address to the cycle in which its compare can show in the fail samples
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      issued <= '{default: '0};
    end else begin
      issued[0] <= {command.port, command_address};
      for (int stage = 1; stage < FAIL_LATENCY; stage++) begin
        issued[stage] <= issued[stage - 1];
      end
    end
  end

  // Sample the fail lines, which cross the block in a cycle of their own
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_sample <= '0;
      unload_delay <= '0;
    end else begin
      fail_sample <= fail;
      unload_delay <= {unload_delay[0], command.unload};
    end
  end

  assign watching = (state == RUN) || (state == DRAIN);
  assign new_fail = fail_sample & ~fail_map;

  always_comb begin
    lowest_new = '0;
    for (int macro = MBIST_MACROS - 1; macro >= 0; macro--) begin
      if (new_fail[macro]) begin
        lowest_new = 4'(macro);
      end
    end
  end

  // Keep the failed macros and the first failure until the next start. The held result has no reset, so an
  // answer that the APB domain takes as rst_n asserts carries a whole result.
  assign result_load = taking || (watching && (new_fail != '0)) || unload_delay[1] || (state == LEAVE);

  clock_gate u_result_gate (
    .clk(clk),
    .enable(result_load),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (taking) begin
      ran <= 1'b0;
      fail_map <= '0;
      first_macro <= '0;
      first_port <= 1'b0;
      first_address <= '0;
      first_record <= '0;
    end else if (state == LEAVE) begin
      ran <= 1'b1;
    end else if (unload_delay[1]) begin
      first_record <= {first_record[MBIST_RECORD_BITS-2:0], fail_sample[first_macro]};
    end else if (watching) begin
      fail_map <= fail_map | fail_sample;
      if (fail_map == '0) begin
        first_macro <= lowest_new;
        {first_port, first_address} <= issued[FAIL_LATENCY - 1];
      end
    end
  end

endmodule
