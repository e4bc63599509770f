// Memory probes of the testbench

// Macros 0 to 10, as the RTL names them and as a flattened netlist escapes them
`ifdef THORNBILL_NETLIST
`define MBIST_MACRO_0 dut.\u_page_buffers.u_buffer0_lo.u_macro
`define MBIST_MACRO_1 dut.\u_page_buffers.u_buffer0_hi.u_macro
`define MBIST_MACRO_2 dut.\u_page_buffers.u_buffer1_lo.u_macro
`define MBIST_MACRO_3 dut.\u_page_buffers.u_buffer1_hi.u_macro
`define MBIST_MACRO_4 dut.\u_page_buffers.u_buffer2_lo.u_macro
`define MBIST_MACRO_5 dut.\u_page_buffers.u_buffer2_hi.u_macro
`define MBIST_MACRO_6 dut.\u_syndrome_memory0.u_macro
`define MBIST_MACRO_7 dut.\u_syndrome_memory1.u_macro
`define MBIST_MACRO_8 dut.\u_coset_memory_lo.u_macro
`define MBIST_MACRO_9 dut.\u_coset_memory_hi.u_macro
`define MBIST_MACRO_10 dut.\u_symbol_memory.u_macro
`else
`define MBIST_MACRO_0 dut.u_page_buffers.u_buffer0_lo.u_macro
`define MBIST_MACRO_1 dut.u_page_buffers.u_buffer0_hi.u_macro
`define MBIST_MACRO_2 dut.u_page_buffers.u_buffer1_lo.u_macro
`define MBIST_MACRO_3 dut.u_page_buffers.u_buffer1_hi.u_macro
`define MBIST_MACRO_4 dut.u_page_buffers.u_buffer2_lo.u_macro
`define MBIST_MACRO_5 dut.u_page_buffers.u_buffer2_hi.u_macro
`define MBIST_MACRO_6 dut.u_syndrome_memory0.u_macro
`define MBIST_MACRO_7 dut.u_syndrome_memory1.u_macro
`define MBIST_MACRO_8 dut.u_coset_memory_lo.u_macro
`define MBIST_MACRO_9 dut.u_coset_memory_hi.u_macro
`define MBIST_MACRO_10 dut.u_symbol_memory.u_macro
`endif

  // Fault state
  memory_fault_t probe_faults [$];
  logic probe_shadow [$];
  logic [7:0] probe_address_and [MEMORY_MACROS][2];
  logic [7:0] probe_address_or [MEMORY_MACROS][2];
  logic [31:0] probe_data_and [MEMORY_MACROS][2];
  logic [31:0] probe_data_or [MEMORY_MACROS][2];
  logic [MEMORY_MACROS - 1:0] probe_forced = '0;

  // Access monitor state, with accesses counted by macro and by its pass of port A or B. Edges are counted in
  // clk cycles from the first rising edge of clk.
  int probe_accesses [MEMORY_MACROS][2];
  int probe_pass_edge [MARCH_PASSES][MARCH_PASS_STEPS];
  int probe_first_edge [MARCH_PASSES];
  int probe_last_edge [MARCH_PASSES];
  logic probe_enable [MEMORY_MACROS][2];
  int probe_enable_rise [MEMORY_MACROS][2];
  int probe_clock_edge [MEMORY_MACROS][2];
  logic probe_lead_open [MEMORY_MACROS][2];
  int probe_first_rise = -1;
  int probe_last_fall = -1;
  int probe_lead = -1;
  int probe_lag = -1;
  int probe_wrong_accesses = 0;
  int probe_reported [4] = '{0, 0, 0, 0};
  int probe_reported_tests = 0;
  logic probe_reset_before = 1'b1;
  logic probe_test_mode_before = 1'b0;

  // Report the first few faults of each kind in a run: 0 accesses against March C- or the passes, 1 a BIST
  // request with BIST_EN low, 2 an access with no test taken, 3 BIST_EN high in reset or test mode
  function automatic void probe_access_fail(int kind, string message);
    probe_wrong_accesses++;
    probe_reported[kind]++;
    if (probe_reported[kind] <= 3) begin
      fail(message);
    end
  endfunction

  function automatic string port_name(int port);
    return port == 0 ? "A" : "B";
  endfunction

  // Memory arrays of the kit models
  function automatic logic [31:0] memory_word(int macro, int address);
    case (macro)
      0: return `MBIST_MACRO_0 .i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
      1: return `MBIST_MACRO_1 .i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
      2: return `MBIST_MACRO_2 .i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
      3: return `MBIST_MACRO_3 .i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
      4: return `MBIST_MACRO_4 .i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
      5: return `MBIST_MACRO_5 .i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
      6: return `MBIST_MACRO_6 .i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
      7: return `MBIST_MACRO_7 .i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
      8: return `MBIST_MACRO_8 .i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
      9: return `MBIST_MACRO_9 .i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
      default: return `MBIST_MACRO_10 .i_SRAM_1P_behavioral_bm_bist.memory[address];
    endcase
  endfunction

  function automatic void memory_store(int macro, int address, logic [31:0] value);
    case (macro)
      0: `MBIST_MACRO_0 .i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = value;
      1: `MBIST_MACRO_1 .i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = value;
      2: `MBIST_MACRO_2 .i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = value;
      3: `MBIST_MACRO_3 .i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = value;
      4: `MBIST_MACRO_4 .i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = value;
      5: `MBIST_MACRO_5 .i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = value;
      6: `MBIST_MACRO_6 .i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = value;
      7: `MBIST_MACRO_7 .i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = value;
      8: `MBIST_MACRO_8 .i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = value;
      9: `MBIST_MACRO_9 .i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = value;
      default: `MBIST_MACRO_10 .i_SRAM_1P_behavioral_bm_bist.memory[address] = value;
    endcase
  endfunction

  function automatic logic memory_bit(int macro, int address, int position);
    logic [31:0] word;
    word = memory_word(macro, address);
    return word[position];
  endfunction

  function automatic void memory_store_bit(int macro, int address, int position, logic value);
    logic [31:0] word;
    word = memory_word(macro, address);
    word[position] = value;
    memory_store(macro, address, word);
  endfunction

  // Port faults: each BIST multiplexer output of a faulty macro is forced to its own selection through the
  // masks, which are the identity on the ports without a fault
`define MBIST_FORCE_2P(index, path) \
    index: begin \
      if (on) begin \
        force path .i_SRAM_2P_behavioral_bm_bist.A_ADDR_MUX = ((path .i_SRAM_2P_behavioral_bm_bist.A_BIST_EN \
          ? path .i_SRAM_2P_behavioral_bm_bist.A_BIST_ADDR : path .i_SRAM_2P_behavioral_bm_bist.A_ADDR) \
          & probe_address_and[index][0]) | probe_address_or[index][0]; \
        force path .i_SRAM_2P_behavioral_bm_bist.A_DIN_MUX = ((path .i_SRAM_2P_behavioral_bm_bist.A_BIST_EN \
          ? path .i_SRAM_2P_behavioral_bm_bist.A_BIST_DIN : path .i_SRAM_2P_behavioral_bm_bist.A_DIN) \
          & probe_data_and[index][0]) | probe_data_or[index][0]; \
        force path .i_SRAM_2P_behavioral_bm_bist.B_ADDR_MUX = ((path .i_SRAM_2P_behavioral_bm_bist.B_BIST_EN \
          ? path .i_SRAM_2P_behavioral_bm_bist.B_BIST_ADDR : path .i_SRAM_2P_behavioral_bm_bist.B_ADDR) \
          & probe_address_and[index][1]) | probe_address_or[index][1]; \
        force path .i_SRAM_2P_behavioral_bm_bist.B_DIN_MUX = ((path .i_SRAM_2P_behavioral_bm_bist.B_BIST_EN \
          ? path .i_SRAM_2P_behavioral_bm_bist.B_BIST_DIN : path .i_SRAM_2P_behavioral_bm_bist.B_DIN) \
          & probe_data_and[index][1]) | probe_data_or[index][1]; \
      end else begin \
        release path .i_SRAM_2P_behavioral_bm_bist.A_ADDR_MUX; \
        release path .i_SRAM_2P_behavioral_bm_bist.A_DIN_MUX; \
        release path .i_SRAM_2P_behavioral_bm_bist.B_ADDR_MUX; \
        release path .i_SRAM_2P_behavioral_bm_bist.B_DIN_MUX; \
      end \
    end

  task automatic probe_force(input int macro, input logic on);
    case (macro)
      `MBIST_FORCE_2P(0, `MBIST_MACRO_0)
      `MBIST_FORCE_2P(1, `MBIST_MACRO_1)
      `MBIST_FORCE_2P(2, `MBIST_MACRO_2)
      `MBIST_FORCE_2P(3, `MBIST_MACRO_3)
      `MBIST_FORCE_2P(4, `MBIST_MACRO_4)
      `MBIST_FORCE_2P(5, `MBIST_MACRO_5)
      `MBIST_FORCE_2P(6, `MBIST_MACRO_6)
      `MBIST_FORCE_2P(7, `MBIST_MACRO_7)
      `MBIST_FORCE_2P(8, `MBIST_MACRO_8)
      `MBIST_FORCE_2P(9, `MBIST_MACRO_9)
      default: begin
        if (on) begin
          force `MBIST_MACRO_10 .i_SRAM_1P_behavioral_bm_bist.ADDR_MUX =
            ((`MBIST_MACRO_10 .i_SRAM_1P_behavioral_bm_bist.A_BIST_EN
            ? `MBIST_MACRO_10 .i_SRAM_1P_behavioral_bm_bist.A_BIST_ADDR : `MBIST_MACRO_10 .i_SRAM_1P_behavioral_bm_bist.A_ADDR)
            & probe_address_and[10][0]) | probe_address_or[10][0];
          force `MBIST_MACRO_10 .i_SRAM_1P_behavioral_bm_bist.DIN_MUX =
            ((`MBIST_MACRO_10 .i_SRAM_1P_behavioral_bm_bist.A_BIST_EN
            ? `MBIST_MACRO_10 .i_SRAM_1P_behavioral_bm_bist.A_BIST_DIN : `MBIST_MACRO_10 .i_SRAM_1P_behavioral_bm_bist.A_DIN)
            & probe_data_and[10][0]) | probe_data_or[10][0];
        end else begin
          release `MBIST_MACRO_10 .i_SRAM_1P_behavioral_bm_bist.ADDR_MUX;
          release `MBIST_MACRO_10 .i_SRAM_1P_behavioral_bm_bist.DIN_MUX;
        end
      end
    endcase
  endtask

  // Put faults into the models, and take them out again
  task automatic probe_inject(input memory_fault_t faults [$]);
    for (int macro = 0; macro < MEMORY_MACROS; macro++) begin
      for (int port = 0; port < 2; port++) begin
        probe_address_and[macro][port] = 8'hFF;
        probe_address_or[macro][port] = 8'h00;
        probe_data_and[macro][port] = 32'hFFFF_FFFF;
        probe_data_or[macro][port] = 32'h0000_0000;
      end
    end
    probe_faults = faults;
    probe_shadow.delete();
    foreach (faults[k]) begin
      case (faults[k].kind)
        FAULT_ADDRESS: begin
          probe_address_and[faults[k].macro][faults[k].port][faults[k].position[2:0]] = 1'b0;
          probe_address_or[faults[k].macro][faults[k].port][faults[k].position[2:0]] = faults[k].value;
          probe_forced[faults[k].macro] = 1'b1;
        end
        FAULT_DATA: begin
          probe_data_and[faults[k].macro][faults[k].port][faults[k].position] = 1'b0;
          probe_data_or[faults[k].macro][faults[k].port][faults[k].position] = faults[k].value;
          probe_forced[faults[k].macro] = 1'b1;
        end
        default: ;
      endcase
      probe_shadow.push_back(memory_bit(faults[k].macro, faults[k].address, faults[k].position));
    end
    for (int macro = 0; macro < MEMORY_MACROS; macro++) begin
      if (probe_forced[macro]) begin
        probe_force(macro, 1'b1);
      end
    end
    probe_cell_faults();
  endtask

  task automatic probe_release();
    for (int macro = 0; macro < MEMORY_MACROS; macro++) begin
      if (probe_forced[macro]) begin
        probe_force(macro, 1'b0);
      end
    end
    probe_forced = '0;
    probe_faults.delete();
    probe_shadow.delete();
  endtask

  // Cell faults act after each clock edge, in list order, on what the edge wrote
  function automatic void probe_cell_faults();
    logic now;
    foreach (probe_faults[k]) begin
      now = memory_bit(probe_faults[k].macro, probe_faults[k].address, probe_faults[k].position);
      case (probe_faults[k].kind)
        FAULT_STUCK: begin
          if (now !== probe_faults[k].value) begin
            memory_store_bit(probe_faults[k].macro, probe_faults[k].address, probe_faults[k].position,
              probe_faults[k].value);
          end
        end
        FAULT_TRANSITION: begin
          if (probe_shadow[k] === probe_faults[k].value && now === !probe_faults[k].value) begin
            memory_store_bit(probe_faults[k].macro, probe_faults[k].address, probe_faults[k].position,
              probe_faults[k].value);
          end
        end
        FAULT_COUPLING: begin
          if (probe_shadow[k] === probe_faults[k].value && now === !probe_faults[k].value) begin
            memory_store_bit(probe_faults[k].macro, probe_faults[k].victim_address,
              probe_faults[k].victim_position, probe_faults[k].invert
              ? !memory_bit(probe_faults[k].macro, probe_faults[k].victim_address, probe_faults[k].victim_position)
              : probe_faults[k].victim_value);
          end
        end
        default: ;
      endcase
      probe_shadow[k] = memory_bit(probe_faults[k].macro, probe_faults[k].address, probe_faults[k].position);
    end
  endfunction

  // Force the multiplexers again on every falling edge, ahead of the edge that the model samples them on,
  // because a forced expression keeps in Verilator the value it had when the force ran.
  always @(negedge clk) begin
    if (probe_faults.size() > 0) begin
      probe_cell_faults();
      for (int macro = 0; macro < MEMORY_MACROS; macro++) begin
        if (probe_forced[macro]) begin
          probe_force(macro, 1'b1);
        end
      end
    end
  end

  // Clear the access record for a new test
  function automatic void probe_restart();
    for (int macro = 0; macro < MEMORY_MACROS; macro++) begin
      for (int port = 0; port < 2; port++) begin
        probe_accesses[macro][port] = 0;
      end
    end
    for (int pass = 0; pass < MARCH_PASSES; pass++) begin
      probe_first_edge[pass] = -1;
      probe_last_edge[pass] = -1;
      for (int index = 0; index < MARCH_PASS_STEPS; index++) begin
        probe_pass_edge[pass][index] = -1;
      end
    end
    probe_first_rise = -1;
    probe_last_fall = -1;
    probe_wrong_accesses = 0;
  endfunction

  // A rising edge of a BIST clock pin, as the kit model takes it. Port A makes every access of its own pass
  // and the reads of port B's pass, port B the writes of its pass.
  function automatic void probe_bist_edge(int macro, int port, logic enable, logic memory_enable, logic write_enable,
                                          logic read_enable, logic [7:0] address, logic [31:0] data,
                                          logic [31:0] mask);
    march_step_t expected;
    int now_cycle;
    int kind;
    int pass;
    int index;
    if (!core_checks) begin
      return;
    end
    now_cycle = cycle_at($realtime);
    probe_port_clock(macro, port, now_cycle);
    if (enable !== 1'b1) begin
      if (memory_enable === 1'b1) begin
        probe_access_fail(1, $sformatf("memory probes: macro %0d port %s has BIST_MEN at a clock edge with BIST_EN %b",
          macro, port_name(port), enable));
      end
      return;
    end
    if (memory_enable !== 1'b1) begin
      return;
    end
    if (!(mbist_in_flight || mbist_orphan)) begin
      probe_access_fail(2, $sformatf("memory probes: macro %0d port %s makes a BIST access with no test taken", macro,
        port_name(port)));
      return;
    end
    kind = (port == 1 || probe_accesses[macro][0] >= MARCH_PASS_STEPS) ? 1 : 0;
    pass = march_reference::pass_of(macro, kind);
    index = probe_accesses[macro][kind];
    probe_accesses[macro][kind]++;
    if (pass < 0 || index >= MARCH_PASS_STEPS) begin
      probe_access_fail(0, $sformatf("memory probes: macro %0d port %s makes a BIST access (%0s %02h) in cycle %0d, after its passes",
        macro, port_name(port), write_enable === 1'b1 ? "write" : "read", address, now_cycle));
      return;
    end

    // Operation, port, address and data of March C-
    expected = march_reference::step(index);
    if (port != ((kind == 1 && expected.write) ? 1 : 0) || write_enable !== expected.write
        || read_enable !== !expected.write || address !== expected.address
        || (expected.write && (data !== expected.data || mask !== 32'hFFFF_FFFF))) begin
      probe_access_fail(0, $sformatf("memory probes: macro %0d access %0d of pass %0d is %0s %02h data %h mask %h on port %s, expected %0s %02h data %h on port %s",
        macro, index, pass + 1, write_enable === 1'b1 ? "write" : read_enable === 1'b1 ? "read" : "neither", address,
        data, mask, port_name(port), expected.write ? "write" : "read", expected.address, expected.data,
        port_name((kind == 1 && expected.write) ? 1 : 0)));
    end

    // Every macro of the group in the same cycle, and the passes in order
    if (probe_pass_edge[pass][index] < 0) begin
      probe_pass_edge[pass][index] = now_cycle;
    end else if (probe_pass_edge[pass][index] != now_cycle) begin
      probe_access_fail(0, $sformatf("memory probes: macro %0d makes access %0d of pass %0d in cycle %0d, another macro of its group in cycle %0d",
        macro, index, pass + 1, now_cycle, probe_pass_edge[pass][index]));
    end
    if (probe_first_edge[pass] < 0) begin
      probe_first_edge[pass] = now_cycle;
    end
    probe_last_edge[pass] = now_cycle;
  endfunction

  // Any rising edge of a port's clock pins, functional or BIST
  function automatic void probe_port_clock(int macro, int port, int now_cycle);
    if (probe_lead_open[macro][port]) begin
      probe_lead_open[macro][port] = 1'b0;
      if (macro == 0 && port == 0) begin
        probe_lead = now_cycle - probe_enable_rise[macro][port];
      end
      if (now_cycle - probe_enable_rise[macro][port] < 3) begin
        fail($sformatf("memory probes: macro %0d port %s has a clock edge %0d cycles after BIST_EN rose, not 3 or more",
          macro, port_name(port), now_cycle - probe_enable_rise[macro][port]));
      end
    end
    probe_clock_edge[macro][port] = now_cycle;
  endfunction

  function automatic void probe_port_edge(int macro, int port, logic enable, logic memory_enable);
    if (!core_checks) begin
      return;
    end
    if (enable === 1'b1 && memory_enable === 1'b1) begin
      fail($sformatf("memory probes: functional access on macro %0d port %s while BIST_EN is high", macro,
        port_name(port)));
    end
    probe_port_clock(macro, port, cycle_at($realtime));
  endfunction

  // BIST_EN on each falling edge of clk: held low in reset and in test mode, and three cycles clear of the
  // port's clock edges on each side. Reset and test mode count from the falling edge after they were seen, so
  // that no check races the edge that asserts them.
  always @(negedge clk) begin
    probe_reset_before <= rst_n;
    probe_test_mode_before <= test_mode;
  end

  function automatic void probe_enable_sample(int macro, int port, logic enable);
    int launch;
    if (!core_checks) begin
      probe_enable[macro][port] = enable;
      return;
    end
    if ($isunknown(enable) || (enable && ((!rst_n && !probe_reset_before) || (test_mode && probe_test_mode_before)))) begin
      probe_reported[3]++;
      if (probe_reported[3] <= 3) begin
        fail($sformatf("memory probes: BIST_EN of macro %0d port %s is %b %0s", macro, port_name(port), enable,
          rst_n ? (test_mode ? "in test mode" : "") : "in the core reset"));
      end
    end
    if (enable !== probe_enable[macro][port]) begin
      launch = cycle_at($realtime - clk_period / 2.0);
      if (enable === 1'b1) begin
        probe_enable_rise[macro][port] = launch;
        probe_lead_open[macro][port] = 1'b1;
        if (probe_first_rise < 0) begin
          probe_first_rise = launch;
        end
        if (launch - probe_clock_edge[macro][port] < 1) begin
          fail($sformatf("memory probes: BIST_EN of macro %0d port %s rose on a clock edge of the port", macro,
            port_name(port)));
        end
      end else if (enable === 1'b0 && rst_n) begin
        probe_last_fall = launch;
        if (macro == 0 && port == 0) begin
          probe_lag = launch - probe_clock_edge[macro][port];
        end
        if (launch - probe_clock_edge[macro][port] < 3) begin
          fail($sformatf("memory probes: BIST_EN of macro %0d port %s fell %0d cycles after its last clock edge, not 3 or more",
            macro, port_name(port), launch - probe_clock_edge[macro][port]));
        end
      end
    end
    probe_enable[macro][port] = enable;
  endfunction

`define MBIST_PORT_MONITOR(index, port, path, pin) \
  always @(posedge path .pin``BIST_CLK) begin \
    probe_bist_edge(index, port, path .pin``BIST_EN, path .pin``BIST_MEN, path .pin``BIST_WEN, \
      path .pin``BIST_REN, path .pin``BIST_ADDR, path .pin``BIST_DIN, path .pin``BIST_BM); \
  end \
  always @(posedge path .pin``CLK) begin \
    probe_port_edge(index, port, path .pin``BIST_EN, path .pin``MEN); \
  end \
  always @(negedge clk) begin \
    probe_enable_sample(index, port, path .pin``BIST_EN); \
  end

  `MBIST_PORT_MONITOR(0, 0, `MBIST_MACRO_0, A_)
  `MBIST_PORT_MONITOR(0, 1, `MBIST_MACRO_0, B_)
  `MBIST_PORT_MONITOR(1, 0, `MBIST_MACRO_1, A_)
  `MBIST_PORT_MONITOR(1, 1, `MBIST_MACRO_1, B_)
  `MBIST_PORT_MONITOR(2, 0, `MBIST_MACRO_2, A_)
  `MBIST_PORT_MONITOR(2, 1, `MBIST_MACRO_2, B_)
  `MBIST_PORT_MONITOR(3, 0, `MBIST_MACRO_3, A_)
  `MBIST_PORT_MONITOR(3, 1, `MBIST_MACRO_3, B_)
  `MBIST_PORT_MONITOR(4, 0, `MBIST_MACRO_4, A_)
  `MBIST_PORT_MONITOR(4, 1, `MBIST_MACRO_4, B_)
  `MBIST_PORT_MONITOR(5, 0, `MBIST_MACRO_5, A_)
  `MBIST_PORT_MONITOR(5, 1, `MBIST_MACRO_5, B_)
  `MBIST_PORT_MONITOR(6, 0, `MBIST_MACRO_6, A_)
  `MBIST_PORT_MONITOR(6, 1, `MBIST_MACRO_6, B_)
  `MBIST_PORT_MONITOR(7, 0, `MBIST_MACRO_7, A_)
  `MBIST_PORT_MONITOR(7, 1, `MBIST_MACRO_7, B_)
  `MBIST_PORT_MONITOR(8, 0, `MBIST_MACRO_8, A_)
  `MBIST_PORT_MONITOR(8, 1, `MBIST_MACRO_8, B_)
  `MBIST_PORT_MONITOR(9, 0, `MBIST_MACRO_9, A_)
  `MBIST_PORT_MONITOR(9, 1, `MBIST_MACRO_9, B_)
  `MBIST_PORT_MONITOR(10, 0, `MBIST_MACRO_10, A_)

  initial begin
    for (int macro = 0; macro < MEMORY_MACROS; macro++) begin
      for (int port = 0; port < 2; port++) begin
        probe_enable[macro][port] = 1'b0;
        probe_enable_rise[macro][port] = -1000;
        probe_clock_edge[macro][port] = -1000;
        probe_lead_open[macro][port] = 1'b0;
      end
    end
    probe_restart();
  end

  // Check the accesses and the arrays once the answer has come: a test that ran made every access of its passes
  // in pass order and left the checkerboard, a refused one made none
  function automatic void probe_answer(logic [31:0] status, string where);
    string counts;
    int wrong;
    int pass;
    logic refused;
    counts = "";
    refused = (status & (TEST_DONE | TEST_ABORTED | TEST_REFUSED)) == TEST_REFUSED;
    for (int macro = 0; macro < MEMORY_MACROS; macro++) begin
      for (int kind = 0; kind < 2; kind++) begin
        pass = march_reference::pass_of(macro, kind);
        if (pass >= 0 && (((status & TEST_DONE) != 0 && probe_accesses[macro][kind] != MARCH_PASS_STEPS)
            || (refused && probe_accesses[macro][kind] != 0))) begin
          counts = $sformatf("%s %0d/%0d:%0d", counts, macro, pass + 1, probe_accesses[macro][kind]);
        end
      end
    end
    if (counts != "" || probe_wrong_accesses > 0) begin
      probe_reported_tests++;
      if (probe_reported_tests == 1 && counts != "") begin
        fail($sformatf("%s: BIST accesses by macro and pass, where not %0d:%s", where, refused ? 0 : MARCH_PASS_STEPS,
          counts));
      end
      fail($sformatf("%s: %0d BIST accesses broke March C- or the passes", where, probe_wrong_accesses));
    end
    if ((status & TEST_DONE) == 0) begin
      return;
    end
    for (pass = 1; pass < MARCH_PASSES; pass++) begin
      if (probe_first_edge[pass] <= probe_last_edge[pass - 1]) begin
        fail($sformatf("%s: pass %0d starts in cycle %0d, before pass %0d ends in cycle %0d", where, pass + 1,
          probe_first_edge[pass], pass, probe_last_edge[pass - 1]));
      end
    end
    $display("cycle %0d: %s: passes in cycles %0d-%0d, %0d-%0d, %0d-%0d and %0d-%0d, BIST_EN from cycle %0d to %0d; on macro 0 port A it rose %0d cycles before the first clock edge and fell %0d after the last",
      cycle, where, probe_first_edge[0], probe_last_edge[0], probe_first_edge[1], probe_last_edge[1],
      probe_first_edge[2], probe_last_edge[2], probe_first_edge[3], probe_last_edge[3], probe_first_rise,
      probe_last_fall, probe_lead, probe_lag);
    if (probe_faults.size() > 0) begin
      return;
    end
    if (model_ctrl[0]) begin
      $display("cycle %0d: %s: arrays not checked, since ENABLE lets a page in once the test ends", cycle, where);
      return;
    end
    wrong = 0;
    for (int macro = 0; macro < MEMORY_MACROS; macro++) begin
      for (int address = 0; address < MEMORY_WORDS; address++) begin
        if (memory_word(macro, address) !== march_reference::background(1, 8'(address))) begin
          if (wrong < 4) begin
            fail($sformatf("%s: macro %0d address %0d holds %h, not its checkerboard value %h", where, macro,
              address, memory_word(macro, address), march_reference::background(1, 8'(address))));
          end
          wrong++;
        end
      end
    end
    if (wrong == 0) begin
      $display("cycle %0d: %s: every word of the 11 macros holds its checkerboard value", cycle, where);
    end
  endfunction
