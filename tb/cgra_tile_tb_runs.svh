// Runs selected by +test

  // programs of our own
  localparam logic [31:0] OP_NOP = 32'h0000_0000;
  localparam logic [31:0] OP_HALT = {6'h10, 26'd0};
  localparam int ALU_SUB = 1;

  // SCRATCH as last written
  logic [31:0] scratch_model = '0;

  // edges at which a request waited for its ready
  int aw_waits = 0;
  int w_waits = 0;
  int ar_waits = 0;

  always @(axi_mon) begin
    if (axi_mon.s_axi_awvalid && !axi_mon.s_axi_awready) aw_waits++;
    if (axi_mon.s_axi_wvalid && !axi_mon.s_axi_wready) w_waits++;
    if (axi_mon.s_axi_arvalid && !axi_mon.s_axi_arready) ar_waits++;
  end

  // one way in which the block-transfer port may have performed the accepted beats
  typedef struct {
    int performed;
    bit denied;
    bit write_ready;
    bit read_ready;
    int write_count;
    int read_count;
    bit write_full;
    bit read_full;
    bit write_held;
    bit read_held;
  } port_state_t;

  // reset scenarios
  realtime released_at = 0.0;
  int released_mid = 0;
  bit traffic_stop = 1'b0;

  // First transfers after a reset, in core cycles from the edge that samples the release. Both rst_n figures are
  // one cycle less when that edge falls between SoC edges.
  localparam int BEAT_AFTER_RST_N = 5;
  localparam int AXI_AFTER_RST_N = 6;
  localparam int AXI_AFTER_ARESETN = 6;

  class tile_test extends case_runner;

    // reset at power-on
    task power_on_reset();
      repeat (16) core_step();
      drive.rst_n = 1'b1;

      axi_step();
      drive.s_axi_aresetn = 1'b1;
      controls_armed = 1'b1;
      axi_edges_armed = 1'b1;
      wait_readies("the power-on reset");
    endtask

    task wait_readies(string after);
      for (int n = 0; n < 40; n++) begin
        core_step();
        if (core_mon.s_axi_awready && core_mon.s_axi_wready && core_mon.s_axi_arready && core_mon.bt_wr_ready &&
            core_mon.bt_rd_req_ready)
          return;
      end
      fail({"the readies did not rise after ", after});
    endtask

    function logic [31:0] op_movi(int rd, int imm);
      return {6'h0B, 5'(rd), 5'd0, 16'(imm)};
    endfunction

    function logic [31:0] op_alu(int func, int rd, int ra, int rb);
      return {6'h01, 5'(rd), 5'(ra), 5'(rb), 6'd0, 5'(func)};
    endfunction

    function logic [31:0] op_bnz(int ra, int target);
      return {6'h12, 5'd0, 5'(ra), 16'(target)};
    endfunction

    function logic [31:0] op_lw(int rd, int ra, int imm);
      return {6'h04, 5'(rd), 5'(ra), 16'(imm)};
    endfunction

    task load_bundle(input int address, input logic [31:0] slot0, input logic [31:0] slot1 = OP_NOP,
                     input logic [31:0] slot2 = OP_NOP, input logic [31:0] slot3 = OP_NOP);
      bt_write_ok(16'h1000 + 16'(2 * address), {slot1, slot0});
      bt_write_ok(16'h1001 + 16'(2 * address), {slot3, slot2});
    endtask

    // r1 counts down from count, four cycles a pass
    task load_countdown(input int address, input int count);
      load_bundle(address, op_movi(1, count), op_movi(2, 1));
      load_bundle(address + 1, op_alu(ALU_SUB, 1, 1, 2));
      load_bundle(address + 2, op_bnz(1, address + 1));
      load_bundle(address + 3, OP_HALT);
    endtask

    task start_program(input int entry);
      write_reg(REG_ENTRY, entry);
      case_started_at = clk_count;
      write_reg(REG_CTRL, 32'h1);
    endtask

    task clear_status();
      write_status((32'h1 << DONE) | (32'h1 << IRQ) | (32'h1 << LOST));
    endtask

    // workload
    task run_workload();
      real sad;
      real fir;
      real chest;
      real lowest;

      measure_loop("sad", sad);
      measure_loop("fir", fir);
      measure_loop("chest", chest);
      lowest = sad < fir ? sad : fir;
      lowest = chest < lowest ? chest : lowest;
      $display("FIGURE ops_per_cycle %0.3f", lowest);
    endtask

    task measure_loop(input string name, output real figure);
      real expected;

      run_case(name);
      figure = ops_per_cycle();
      expected = case_info[1] == 0 ? 0.0 : real'(case_info[2]) / real'(case_info[1]);
      $display("FIGURE ops_per_cycle_%s %0.3f", name, figure);
      if (!case_info[4][1])
        fail($sformatf("case %s is not marked as a throughput loop", name));
      else if ($sformatf("%0.3f", figure) != $sformatf("%0.3f", expected))
        fail($sformatf("case %s: %0.3f operations per cycle, the model gives %0.3f", name, figure, expected));
      if (!case_saw_array)
        fail($sformatf("case %s: STATUS.ARRAY was never seen", name));
    endtask

    // directed cases
    task random_traffic_modes();
      bt_gap_max = $urandom_range(3, 0);
      bt_rsp_mode = random_ready_mode();
      axi_b_mode = random_ready_mode();
      axi_r_mode = random_ready_mode();
    endtask

    task run_vliw();
      random_traffic_modes();
      run_case("vliw_alu");
      run_case("vliw_slots");
      run_case("vliw_ports");

      set_irq_en(32'h1);
      run_case("vliw_hazard");
    endtask

    task run_conflict();
      random_traffic_modes();
      run_case("conflict");
      run_case("stallq");
    endtask

    task run_array();
      random_traffic_modes();
      run_case("array_ops");
      run_case("array_units");
      case_with_bursts("array_funcs");
      case_with_parked_addresses("array_units");
      case_with_full_buffers("array_funcs");
    endtask

    // While the array runs, both request addresses move over the context words of every pair in every cycle with
    // their valids low. An address without its valid must leave the context memories to the array, so the case
    // ends with exact counters and no stall.
    task case_with_parked_addresses(input string name);
      bit parking = 1'b1;

      case_read(name);
      case_send();
      axi_sync();
      fork
        begin
          case_start();
          wait_done(case_info[5], {"case ", name, " with parked addresses"});
          parking = 1'b0;
        end
        while (parking) begin
          drive.bt_rd_req_addr = 16'h2000 + 16'($urandom_range(512 * (ARRAY_ROWS + 1) - 1, 0));
          drive.bt_wr_addr = 16'h2000 + 16'($urandom_range(512 * (ARRAY_ROWS + 1) - 1, 0));
          core_step();
        end
      join
      case_counters();
      case_compare_counters();
      case_check_memory();
      axi_sync();
      case_clear();
    endtask

    // Back-to-back beats and read requests on spare words at once, while a case stores to every bank in nearly
    // every cycle. The port performs one access per cycle at most, so both channels' two-entry buffers fill.
    task case_with_bursts(input string name);
      logic [15:0] spare[$];
      logic [63:0] values[$];

      case_read(name);
      spare_words(32, spare);
      foreach (spare[i]) values.push_back({$urandom, $urandom});
      case_send();
      axi_sync();
      case_start();
      wait_array_mode();
      bt_gap_max = 0;
      for (int i = 0; i < 16; i++) bt_write_ok(spare[i], values[i]);
      fork
        for (int i = 16; i < 32; i++) bt_write_ok(spare[i], values[i]);
        bt_expect_all(spare[0:15], values[0:15], "spare word read while the array stores");
      join
      bt_expect_all(spare[16:31], values[16:31], "spare word written while the array stores");
      if (core_mon.done) fail($sformatf("case %s ended before its bursts were done", name));
      axi_sync();
      wait_done(case_info[5], {"case ", name});
      case_counters();
      case_compare_unstalled();
      case_check_memory();
      axi_sync();
      case_clear();
    endtask

    // block-transfer traffic while fir runs
    task run_bt_traffic();
      logic [15:0] spare[$];
      logic [63:0] spare_value [int];
      int bundle = -1;
      int entry [2] = '{-1, -1};
      int pairs [2] = '{0, 5};
      logic [63:0] bundle_half [2];
      logic [63:0] context_word [2];
      int beats_while_busy = 0;

      case_read("fir");
      spare_words(32, spare);
      for (int b = 511; b >= 0 && bundle < 0; b--)
        if (!case_uses[16'h1000 + 16'(2 * b)] && !case_uses[16'h1001 + 16'(2 * b)]) bundle = b;
      foreach (pairs[u])
        for (int e = 255; e >= 0 && entry[u] < 0; e--)
          if (!case_uses[16'h2000 + 16'(256 * pairs[u] + e)]) entry[u] = e;
      if (bundle < 0 || entry[0] < 0 || entry[1] < 0)
        fail("fir leaves no instruction bundle or context entry free");

      case_send();
      axi_sync();
      case_start();

      // instruction and context memories while the tile runs
      bt_gap_max = 1;
      bundle_half = '{{$urandom, $urandom}, {$urandom, $urandom}};
      bt_write_ok(16'h1000 + 16'(2 * bundle), bundle_half[0]);
      bt_write_ok(16'h1001 + 16'(2 * bundle), bundle_half[1]);
      foreach (pairs[u]) begin
        context_word[u] = {$urandom, $urandom};
        bt_write_ok(16'h2000 + 16'(256 * pairs[u] + entry[u]), context_word[u]);
      end
      bt_expect(16'h1000 + 16'(2 * bundle), bundle_half[0], "instruction bundle, low half");
      bt_expect(16'h1001 + 16'(2 * bundle), bundle_half[1], "instruction bundle, high half");
      foreach (pairs[u]) bt_expect(16'h2000 + 16'(256 * pairs[u] + entry[u]), context_word[u], "context word");
      bt_context_burst();
      if (core_mon.done) fail("fir ended before the instruction and context writes were done");

      // scratchpad words that fir leaves alone, with every response pattern
      for (int pass = 0; !core_mon.done && pass < 400; pass++) begin
        int k = $urandom_range(spare.size() - 1, 0);
        logic [63:0] value = {$urandom, $urandom};

        bt_rsp_mode = ready_mode_t'((pass / 8) % 4);
        bt_gap_max = (pass / 4) % 3;
        case ($urandom_range(3, 0))
          0: begin
            bt_write_ok(spare[k], value);
            spare_value[k] = value;
          end
          1: if (spare_value.exists(k)) bt_expect(spare[k], spare_value[k], "spare word");
          2: begin
            logic [15:0] words[$];
            logic [63:0] values[$];

            // back-to-back beats, so that a beat held by a store's merged write backs up the channel
            bt_gap_max = 0;
            for (int i = 0; i < 8; i++) begin
              int j = (k + i) % spare.size();

              spare_value[j] = {$urandom, $urandom};
              bt_write_ok(spare[j], spare_value[j]);
              words.push_back(spare[j]);
              values.push_back(spare_value[j]);
            end
            bt_expect_all(words, values, "spare word burst");
          end
          default: begin
            logic [63:0] old_value = spare_value.exists(k) ? spare_value[k] : 'x;
            logic [63:0] data;
            int unsigned tag;
            bit ok;

            // A write and a read of one word offered together: the read must see the write if it was taken
            // at the same edge or later.
            fork
              bt_write_ok(spare[k], value);
              bt_request(spare[k], tag, ok);
            join
            bt_answer(tag, data, ok);
            if (bt_req_taken_at >= bt_wr_taken_at) begin
              if (data !== value)
                fail($sformatf("read of 0x%04h with its write in flight returned 0x%016h", spare[k], data));
            end else if (spare_value.exists(k) && data !== old_value) begin
              fail($sformatf("read of 0x%04h ahead of its write returned 0x%016h", spare[k], data));
            end
            spare_value[k] = value;
          end
        endcase
        if (!core_mon.done) beats_while_busy++;
      end
      if (beats_while_busy < 8) fail($sformatf("only %0d block transfers while fir ran", beats_while_busy));

      bt_rsp_mode = READY_ALWAYS;
      bt_gap_max = 0;
      axi_sync();
      wait_done(case_info[5] + 4000, "case fir with block transfers");
      case_counters();
      case_compare_unstalled();
      if (case_stalls == 0) fail("fir never stalled, so the block transfers missed its bank accesses");
      case_check_memory();
      foreach (spare_value[k]) bt_expect(spare[k], spare_value[k], "spare word after fir");
      axi_sync();
      case_clear();

      bt_outstanding_limit(spare);
      bt_map_edges();
      bt_bundle_staging(bundle, bundle - 1);
      bt_late_words();
    endtask

    // Reads of the first step's context words wait behind a held response channel while the array loops over
    // another entry, which no waiting read may disturb. Six requests are more than the port takes at once.
    task bt_held_context_reads();
      logic [15:0] addrs[$];
      logic [63:0] expected[$];

      foreach (case_load[i])
        if (case_load[i].addr[15:8] inside {[8'h20 : 8'h25]} && case_load[i].addr[7:0] == 8'h00) begin
          addrs.push_back(case_load[i].addr);
          expected.push_back(case_load[i].data);
        end
      if (addrs.size() != 6) fail($sformatf("case bt_late has %0d first-step context words, not 6", addrs.size()));
      bt_rsp_mode = READY_LOW;
      fork
        bt_expect_all(addrs, expected, "first-step context word");
        begin
          repeat (60) core_step();
          bt_rsp_mode = READY_ALWAYS;
        end
      join
    endtask

    // Context words and a bundle written while the array loops are used from their next read on, which comes
    // after the loop. The load image holds other words there.
    task bt_late_words();
      logic [31:0] status;

      case_read("bt_late");
      if (case_late.size() == 0) fail("case bt_late has no late beats");
      case_send();
      axi_sync();
      case_start();
      wait_array_mode();
      foreach (case_late[i]) bt_write_ok(case_late[i].addr, case_late[i].data);
      axi_sync();
      read_reg(REG_STATUS, status);
      if (!status[ARRAY]) fail("the array had left its loop before the late beats were written");
      bt_held_context_reads();
      wait_done(case_info[5], "case bt_late");
      case_counters();
      case_compare_unstalled();
      case_check_memory();
      axi_sync();
      case_clear();
    endtask

    // Back-to-back writes and reads of free context entries of every pair at once while the tile runs
    task bt_context_burst();
      logic [15:0] addrs[$];
      logic [63:0] values[$];
      int gap_max = bt_gap_max;

      for (int pair = 0; pair < 6; pair++)
        for (int e = 255; e >= 0 && addrs.size() < 2 * (pair + 1); e--)
          if (!case_uses[16'h2000 + 16'(256 * pair + e)]) begin
            addrs.push_back(16'h2000 + 16'(256 * pair + e));
            values.push_back({$urandom, $urandom});
          end
      if (addrs.size() != 12) fail($sformatf("only %0d free context entries", addrs.size()));
      bt_gap_max = 0;
      for (int i = 0; i < 6; i++) bt_write_ok(addrs[i], values[i]);
      fork
        for (int i = 6; i < 12; i++) bt_write_ok(addrs[i], values[i]);
        bt_expect_all(addrs[0:5], values[0:5], "context word read in a burst");
      join
      bt_expect_all(addrs[6:11], values[6:11], "context word written in a burst");
      bt_gap_max = gap_max;
    endtask

    // With the response held back, the request ready must fall once four reads are outstanding and the
    // channel's two-entry buffer is full at most. Write beats offered meanwhile may queue behind the reads.
    task bt_outstanding_limit(input logic [15:0] spare[$]);
      int taken = 0;
      int unsigned first;
      logic [63:0] expected;
      logic [63:0] data;
      logic [63:0] values[$];
      bit ok;

      bt_read(spare[0], expected, ok);
      first = bt_tag_next;
      bt_rsp_mode = READY_LOW;
      drive.bt_rd_req_addr = spare[0];
      drive.bt_rd_req_valid = 1'b1;
      repeat (60) begin
        core_step();
        if (core_mon.bt_rd_req_valid && core_mon.bt_rd_req_ready) begin
          taken++;
          bt_tag_next++;
        end
      end
      if (taken < 1 || taken > 6)
        fail($sformatf("%0d read requests taken with the response held back", taken));

      for (int i = 1; i <= 6; i++) values.push_back({$urandom, $urandom});
      bt_gap_max = 0;
      fork
        foreach (values[i]) bt_write_ok(spare[i + 1], values[i]);
        begin
          repeat (40) core_step();
          bt_rsp_mode = READY_TOGGLE;
          ok = 1'b0;
          for (int n = 0; n < HANDSHAKE_LIMIT && !ok; n++) begin
            core_step();
            ok = core_mon.bt_rd_req_valid && core_mon.bt_rd_req_ready;
          end
          bt_tag_next++;
          drive.bt_rd_req_valid = 1'b0;
        end
      join
      for (int unsigned tag = first; tag < bt_tag_next; tag++) begin
        bt_answer(tag, data, ok);
        if (ok && data !== expected) fail($sformatf("held-back read %0d returned 0x%016h", tag - first, data));
      end
      bt_rsp_mode = READY_ALWAYS;
      foreach (values[i]) bt_expect(spare[i + 1], values[i], "beat written behind held reads");
    endtask

    task case_with_full_buffers(input string name);
      logic [15:0] spare[$];

      case_read(name);
      spare_words(6, spare);
      case_send();
      axi_sync();
      case_start();
      wait_array_mode();
      bt_full_buffers(spare, 48);
      if (core_mon.done) fail($sformatf("case %s ended before its full-buffer burst was done", name));
      axi_sync();
      wait_done(case_info[5], {"case ", name});
      case_counters();
      case_compare_unstalled();
      case_check_memory();
      axi_sync();
      case_clear();
    endtask

    // Read requests are offered at every edge and write beats in pairs with two idle edges between, while the
    // array stores and the responses are held back at first. The reads get ahead of each pair in the order of
    // acceptance, and a scratchpad beat may wait one cycle behind a store's merged write, so both buffers fill and
    // stay full for a cycle. The bench follows every way in which the port may have performed the beats, one per
    // cycle in the order of acceptance, and keeps those that explain the readies seen at each edge under the
    // rule of the interface document. The read ready also falls once a request at the next edge could make five
    // outstanding, where a request at this edge counts whenever the ready is high now, since the tile cannot see
    // it yet. Each read must return the word as left by every write accepted before it.
    task bt_full_buffers(input logic [15:0] words[$], input int count);
      logic [63:0] contents [logic [15:0]];
      logic [15:0] write_addr[$];
      logic [63:0] write_data[$];
      logic [15:0] read_addr[$];
      logic [63:0] expected[$];
      bit beat_is_read[$];
      port_state_t states[$];
      int unsigned first;
      int writes = 0;
      int reads = 0;
      int delivered = 0;
      int write_gap = 0;
      bit explained = 1'b1;

      // known words and an empty port
      foreach (words[i]) begin
        contents[words[i]] = {$urandom, $urandom};
        bt_write_ok(words[i], contents[words[i]]);
      end
      repeat (8) core_step();

      for (int i = 0; i < count; i++) begin
        write_addr.push_back(words[$urandom_range(words.size() - 1, 0)]);
        write_data.push_back({$urandom, $urandom});
        read_addr.push_back(words[$urandom_range(words.size() - 1, 0)]);
      end
      states.push_back('{0, 1'b0, 1'b1, 1'b1, 0, 0, 1'b0, 1'b0, 1'b0, 1'b0});
      first = bt_tag_next;
      drive.bt_wr_addr = write_addr[0];
      drive.bt_wr_data = write_data[0];
      drive.bt_wr_valid = 1'b1;
      drive.bt_rd_req_addr = read_addr[0];
      drive.bt_rd_req_valid = 1'b1;
      bt_rsp_mode = READY_LOW;

      for (int n = 0; n < 1000 && (writes < count || reads < count); n++) begin
        bit write_ready;
        bit read_ready;
        bit read_room;
        port_state_t next[$];

        if (n == 24) bt_rsp_mode = READY_TOGGLE;
        core_step();
        write_ready = core_mon.bt_wr_ready;
        read_ready = core_mon.bt_rd_req_ready;
        if (core_mon.bt_rd_rsp_valid && core_mon.bt_rd_rsp_ready) delivered++;
        read_room = reads - delivered + int'(read_ready) <= 3;

        // the ways that explain these readies, and the readies each gives for the next edge
        foreach (states[i]) begin
          port_state_t state = states[i];

          if (state.write_ready == write_ready && state.read_ready == read_ready) begin
            state.write_count = 0;
            state.read_count = 0;
            for (int k = state.performed; k < beat_is_read.size(); k++)
              if (beat_is_read[k]) state.read_count++;
              else state.write_count++;
            state.write_ready = state.write_count == 0 || (state.write_count == 1 && !write_ready);
            state.read_ready = (state.read_count == 0 || (state.read_count == 1 && !read_ready)) && read_room;
            next.push_back(state);
          end
        end
        if (explained && next.size() == 0) begin
          fail($sformatf("full buffers, edge %0d: readies %b (write) and %b (read) fit no order of beats", n,
                         write_ready, read_ready));
          explained = 1'b0;
        end
        states = next;

        // transfers at this edge, the write first
        if (core_mon.bt_wr_valid && write_ready) begin
          contents[write_addr[writes]] = write_data[writes];
          beat_is_read.push_back(1'b0);
          writes++;
          drive.bt_wr_valid = 1'b0;
          drive.bt_wr_addr = write_addr[writes % count];
          drive.bt_wr_data = write_data[writes % count];
          write_gap = writes % 2 == 0 ? 2 : 0;
        end else if (write_gap > 0) begin
          write_gap--;
        end
        if (write_gap == 0 && writes < count) drive.bt_wr_valid = 1'b1;
        if (core_mon.bt_rd_req_valid && read_ready) begin
          expected.push_back(contents[read_addr[reads]]);
          beat_is_read.push_back(1'b1);
          reads++;
          bt_tag_next++;
          drive.bt_rd_req_valid = reads < count;
          drive.bt_rd_req_addr = read_addr[reads % count];
        end

        // the beat of this cycle, which a merged write may hold back for one cycle
        next.delete();
        foreach (states[i]) begin
          port_state_t state = states[i];

          if (state.performed < beat_is_read.size()) begin
            bit head_read = beat_is_read[state.performed];

            if (!state.denied) begin
              state.denied = 1'b1;
              state.write_held |= state.write_count == 2;
              state.read_held |= state.read_count == 2;
              add_port_state(next, state);
              state = states[i];
            end
            state.write_full |= !head_read && state.write_count == 2;
            state.read_full |= head_read && state.read_count == 2;
            state.write_held |= head_read && state.write_count == 2;
            state.read_held |= !head_read && state.read_count == 2;
            state.performed++;
          end
          state.denied = 1'b0;
          add_port_state(next, state);
        end
        states = next;
      end
      drive.bt_wr_valid = 1'b0;
      drive.bt_rd_req_valid = 1'b0;
      if (writes != count || reads != count)
        fail($sformatf("full buffers: %0d writes and %0d reads taken of %0d each", writes, reads, count));

      // Both buffers must have been full on every way that is left.
      if (explained && states.size() != 0) begin
        bit both_full = 1'b1;

        foreach (states[i])
          both_full &= states[i].write_full && states[i].read_full && states[i].write_held && states[i].read_held;
        if (!both_full) fail("full buffers: the readies do not show both buffers full, held and emptied");
      end

      bt_rsp_mode = READY_ALWAYS;
      foreach (expected[i]) begin
        logic [63:0] data;
        bit ok;

        bt_answer(first + i, data, ok);
        if (ok && data !== expected[i])
          fail($sformatf("full buffers: read %0d of 0x%04h returned 0x%016h, expected 0x%016h", i, read_addr[i],
                         data, expected[i]));
      end
      foreach (words[i]) bt_expect(words[i], contents[words[i]], "word after the full buffers");
    endtask

    // Ways that lead to one state merge, and a full buffer counts only if it was full on each of them.
    function void add_port_state(ref port_state_t states[$], input port_state_t state);
      foreach (states[i])
        if (states[i].performed == state.performed && states[i].denied == state.denied &&
            states[i].write_ready == state.write_ready && states[i].read_ready == state.read_ready) begin
          states[i].write_full &= state.write_full;
          states[i].read_full &= state.read_full;
          states[i].write_held &= state.write_held;
          states[i].read_held &= state.read_held;
          return;
        end
      states.push_back(state);
    endfunction

    // addresses outside the map, and context units that are not built
    task bt_map_edges();
      logic [15:0] mapped[$] = '{16'h0000, 16'h0001, 16'h03FF, 16'h1000, 16'h1001, 16'h13FF, 16'h2000, 16'h2100,
                                 16'h22FF, 16'h2400, 16'h25FF};
      logic [15:0] unmapped[$] = '{16'h0400, 16'h0800, 16'h0FFF, 16'h1400, 16'h1401, 16'h1FFF, 16'h2600, 16'h26FF,
                                   16'h2700, 16'h27FF, 16'h2800, 16'h3000, 16'h4000, 16'h8000, 16'hFFFE};
      logic [63:0] previous[$];
      logic [63:0] zeros[$];

      foreach (mapped[i]) begin
        logic [63:0] data;
        bit ok;

        bt_read(mapped[i], data, ok);
        previous.push_back(data);
      end
      foreach (unmapped[i]) begin
        bt_write_ok(unmapped[i], {$urandom, $urandom});
        zeros.push_back('0);
      end
      bt_expect_all(unmapped, zeros, "outside the map");
      bt_expect_all(mapped, previous, "mapped word after writes outside the map");
    endtask

    // A high half alone writes its bundle with whatever low half was staged last, and a read never returns the
    // staging register.
    task bt_bundle_staging(input int first, input int second);
      logic [63:0] low = {$urandom, $urandom};
      logic [63:0] high [2] = '{{$urandom, $urandom}, {$urandom, $urandom}};

      bt_write_ok(16'h1000 + 16'(2 * first), low);
      bt_write_ok(16'h1001 + 16'(2 * first), high[0]);
      bt_write_ok(16'h1001 + 16'(2 * second), high[1]);
      bt_expect(16'h1000 + 16'(2 * first), low, "bundle written low half first");
      bt_expect(16'h1001 + 16'(2 * first), high[0], "bundle written low half first");
      bt_expect(16'h1000 + 16'(2 * second), low, "bundle written by its high half alone");
      bt_expect(16'h1001 + 16'(2 * second), high[1], "bundle written by its high half alone");

      bt_write_ok(16'h1000 + 16'(2 * first), ~low);
      bt_expect(16'h1000 + 16'(2 * first), low, "low half staged but not yet written");
    endtask

    task run_axi();
      logic [31:0] data;
      logic [31:0] counters [3];
      logic [11:0] unmapped[$] = '{12'h028, 12'h02C, 12'h030, 12'h03C, 12'h060, 12'h0A0, 12'h120, 12'h220, 12'h420,
                                   12'h808, 12'h80C, 12'h820, 12'hFFC};
      logic [11:0] read_only[$] = '{REG_CYCLES, REG_OPS, REG_STALLS, REG_PC, REG_ID};

      axi_b_mode = random_ready_mode();
      axi_r_mode = random_ready_mode();
      axi_sync();

      // reset values
      expect_reg(REG_CTRL, 32'h0);
      expect_status(32'h0);
      expect_reg(REG_ENTRY, 32'h0, 32'h1FF);
      expect_irq_en();
      expect_reg(REG_SCRATCH, 32'h0);
      expect_reg(REG_ID, TILE_ID);
      foreach (counters[i]) read_reg(REG_CYCLES + 12'(4 * i), counters[i]);
      read_reg(REG_PC, data);

      // every write order
      for (int order = 0; order < 3; order++) begin
        for (int i = 0; i < 3; i++) begin
          logic [1:0] resp;

          scratch_model = i == 0 ? 32'hFFFF_FFFF : i == 1 ? 32'h0 : $urandom;
          axi_write(REG_SCRATCH, scratch_model, 4'hF, write_order_t'(order), resp);
          if (resp !== OKAY) fail($sformatf("SCRATCH write in order %0d answered %b", order, resp));
          expect_reg(REG_SCRATCH, scratch_model);
        end
      end
      for (int i = 0; i < 4; i++) begin
        logic [31:0] entry = $urandom;

        write_reg(REG_ENTRY, entry);
        expect_reg(REG_ENTRY, entry, 32'h1FF);
      end
      for (int value = 1; value < 5; value++) begin
        set_irq_en(value % 4);
        expect_irq_en();
      end

      // IRQ_EN bit 1 left by writes of other registers
      set_irq_en(32'h2);
      write_reg(REG_ENTRY, 32'h1FD);
      scratch_model = 32'hFFFF_FFFD;
      write_reg(REG_SCRATCH, scratch_model);
      expect_irq_en();
      set_irq_en(32'h0);
      write_reg(REG_ENTRY, 32'h002);
      scratch_model = 32'h0000_0002;
      write_reg(REG_SCRATCH, scratch_model);
      expect_irq_en();

      // strobes
      for (int strb = 0; strb < 16; strb++) begin
        logic [31:0] value = $urandom;

        write_reg(REG_SCRATCH, value, 4'(strb));
        for (int b = 0; b < 4; b++)
          if (strb[b]) scratch_model[8 * b +: 8] = value[8 * b +: 8];
        expect_reg(REG_SCRATCH, scratch_model);
      end
      write_reg(REG_ENTRY, 32'h0);
      write_reg(REG_ENTRY, 32'h1FF, 4'b0001);
      expect_reg(REG_ENTRY, 32'h0FF, 32'h1FF);
      write_reg(REG_ENTRY, 32'h1FF, 4'b0010);
      expect_reg(REG_ENTRY, 32'h1FF, 32'h1FF);
      write_reg(REG_IRQ_EN, 32'h3, 4'b0000);
      expect_irq_en();
      write_reg(REG_IRQ_EN, 32'h3, 4'b1110);
      expect_irq_en();
      set_irq_en(32'h3);
      write_reg(REG_IRQ_EN, 32'h0, 4'b1110);
      expect_irq_en();
      set_irq_en(32'h0);

      // errors
      write_reg(REG_ENTRY, 32'h0AA);
      foreach (unmapped[i]) begin
        write_reg(unmapped[i], $urandom, 4'hF, SLVERR);
        read_reg(unmapped[i], data, SLVERR);
      end
      foreach (read_only[i]) write_reg(read_only[i], $urandom, 4'hF, SLVERR);
      expect_reg(REG_SCRATCH, scratch_model);
      expect_reg(REG_ENTRY, 32'h0AA, 32'h1FF);
      expect_irq_en();
      expect_reg(REG_ID, TILE_ID);
      foreach (counters[i]) expect_reg(REG_CYCLES + 12'(4 * i), counters[i]);

      // address bits [1:0] are ignored
      expect_reg(REG_ID | 12'h3, TILE_ID);
      scratch_model = $urandom;
      write_reg(REG_SCRATCH | 12'h1, scratch_model);
      expect_reg(REG_SCRATCH | 12'h2, scratch_model);

      axi_status_and_start();
      axi_lost_start();
      status_set_and_clear();
      axi_counters_hold(counters);
      axi_backpressure();
      axi_write_read_order();
    endtask

    // DONE and IRQ with a program of one bundle. A START while idle never sets LOST, even with IRQ_EN bit 1 set.
    task axi_status_and_start();
      int halt_at = $urandom_range(480, 300);

      load_bundle(halt_at, OP_HALT);
      axi_sync();

      set_irq_en(32'h3);
      start_program(halt_at);
      wait_done(200, "HALT program");
      expect_status((32'h1 << DONE) | (32'h1 << IRQ));
      expect_reg(REG_PC, halt_at, 32'h1FF);

      write_reg(REG_STATUS, 32'h0);
      expect_status((32'h1 << DONE) | (32'h1 << IRQ));
      write_reg(REG_STATUS, 32'hFFFF_FFFF, 4'b1110);
      expect_status((32'h1 << DONE) | (32'h1 << IRQ));
      write_reg(REG_STATUS, (32'h1 << BUSY) | (32'h1 << ARRAY));
      expect_status((32'h1 << DONE) | (32'h1 << IRQ));
      write_reg(REG_STATUS, 32'h1 << DONE);
      expect_status(32'h1 << IRQ);
      if (core_mon.done !== 1'b0 || core_mon.irq !== 1'b1)
        fail($sformatf("done %b and irq %b after clearing DONE alone", core_mon.done, core_mon.irq));
      write_reg(REG_STATUS, 32'h1 << IRQ);
      expect_status(32'h0);
      if (core_mon.irq !== 1'b0) fail("irq still high after clearing IRQ");

      // START sits in byte 0 like the W1C bits
      write_reg(REG_ENTRY, halt_at);
      write_reg(REG_CTRL, 32'hFFFF_FFFF, 4'b1110);
      repeat (20) axi_step();
      expect_status(32'h0);

      set_irq_en(32'h0);
      start_program(halt_at);
      wait_done(200, "HALT program without IRQ_EN");
      expect_status(32'h1 << DONE);
      clear_status();
    endtask

    // START while busy is ignored, so PC ends on the countdown's HALT and not on the other program. The
    // metal-fix revision sets LOST, and IRQ too when IRQ_EN bit 1 is set; the others change nothing.
    task axi_lost_start();
      int halt_at = $urandom_range(480, 300);
      int loop_at = $urandom_range(200, 100);
      longint unsigned taken;

      load_bundle(halt_at, OP_HALT);
      load_countdown(loop_at, 400);
      axi_sync();
      axi_b_mode = READY_ALWAYS;
      axi_r_mode = READY_ALWAYS;

      set_irq_en(32'h3);
      start_program(loop_at);
      expect_status(32'h1 << BUSY);

      // writes while busy that hold no START
      write_reg(REG_ENTRY, halt_at);
      write_reg(REG_CTRL, 32'h0);
      write_reg(REG_CTRL, 32'hFFFF_FFFE);
      write_reg(REG_CTRL, 32'hFFFF_FFFF, 4'b1110);
      write_reg(REG_STATUS, 32'h1 << BUSY);
      scratch_model = 32'h0000_0011;
      write_reg(REG_SCRATCH, scratch_model);

      // START parked on the request channels with their valids low is no access
      drive.s_axi_awaddr = REG_CTRL;
      drive.s_axi_araddr = REG_CTRL;
      drive.s_axi_wdata = 32'h1;
      drive.s_axi_wstrb = 4'hF;
      repeat (8) axi_step();
      expect_reg(REG_CTRL, 32'h0);
      expect_status(32'h1 << BUSY);
      if (core_mon.irq !== 1'b0) fail("irq rose on a write while busy that held no START");

      // IRQ_EN bit 1 clear: LOST alone
      set_irq_en(32'h1);
      start_while_busy();
      expect_status(32'h1 << BUSY);
      if (core_mon.irq !== 1'b0) fail("irq rose on a lost START with IRQ_EN bit 1 clear");

      // LOST holds against other writes of bit 4 and falls to its own W1C
      write_status(32'h1 << LOST, 4'b1110);
      write_status((32'h1 << DONE) | (32'h1 << IRQ));
      write_status(32'hFFFF_FFFF, 4'b1110);
      scratch_model = 32'h0000_0010;
      write_reg(REG_SCRATCH, scratch_model);
      write_reg(REG_CTRL, 32'h10);
      expect_status(32'h1 << BUSY);
      write_status(32'h1 << LOST);
      expect_status(32'h1 << BUSY);

      // IRQ_EN bit 1 alone: LOST and IRQ, with irq high from the edge that ends the write's cycle
      set_irq_en(32'h2);
      if (core_mon.irq !== 1'b0) fail("irq high before the timed lost START");
      timed_write(REG_CTRL, 32'h1, taken);
      note_lost_start();
      if (LOST_BUILT && irq_rose_at != taken + 1)
        fail($sformatf("irq rose %0d cycles after the lost START was taken, not 1", longint'(irq_rose_at - taken)));
      if (!LOST_BUILT && (core_mon.irq !== 1'b0 || irq_rose_at > taken))
        fail("irq rose on a START while busy in a revision without LOST");
      expect_status(32'h1 << BUSY);

      // clearing IRQ leaves LOST, and IRQ stays clear with IRQ_EN bit 1 still set
      write_status(32'h1 << IRQ);
      expect_status(32'h1 << BUSY);
      if (core_mon.irq !== 1'b0) fail("irq still high after clearing IRQ with LOST set");

      // clearing LOST leaves IRQ
      start_while_busy();
      expect_status(32'h1 << BUSY);
      write_status(32'h1 << LOST);
      expect_status(32'h1 << BUSY);
      if (core_mon.irq !== lost_irq_expected) fail($sformatf("irq %b after clearing LOST alone", core_mon.irq));
      write_status(32'h1 << IRQ);

      // With IRQ_EN bit 0 clear the countdown's HALT sets DONE alone.
      wait_done(2000, "countdown program");
      if (done_rose_at - case_started_at < 1500) fail("the countdown ended early, so a START while busy was taken");
      expect_reg(REG_PC, loop_at + 3, 32'h1FF);
      expect_reg(REG_ENTRY, halt_at, 32'h1FF);
      expect_reg(REG_CTRL, 32'h0);
      clear_status();
      set_irq_en(32'h0);
    endtask

    // a write with AW and W taken at one SoC edge, which is returned in clk_count's units
    task timed_write(input logic [11:0] addr, input logic [31:0] data, output longint unsigned taken);
      logic [1:0] resp;
      bit aw_ok;
      bit w_ok;
      bit b_ok;

      fork
        axi_aw(addr, aw_ok);
        axi_w(data, 4'hF, w_ok);
      join
      taken = clk_count;
      if (aw_taken_at != w_taken_at) fail($sformatf("AW and W of %s were taken at different edges", reg_name(addr)));
      axi_b(resp, b_ok);
      if (resp !== OKAY) fail($sformatf("write of %s answered %b", reg_name(addr), resp));
    endtask

    task timed_start(input int entry, output longint unsigned taken);
      write_reg(REG_ENTRY, entry);
      case_started_at = clk_count;
      timed_write(REG_CTRL, 32'h1, taken);
    endtask

    // HALT sets DONE and IRQ in the cycle in which a W1C write of both is performed, and both stay set. A write
    // taken at SoC edge A is performed in the cycle that ends at edge A + 1. The cycle of the set is measured
    // from START first, with one NOP less if needed to end it one cycle after a SoC edge; then the write is
    // taken one SoC period early, in the same cycle and one period late.
    task status_set_and_clear();
      int entry = $urandom_range(300, 200);
      int first = entry;
      longint unsigned started;
      longint unsigned latency;

      axi_b_mode = READY_ALWAYS;
      axi_r_mode = READY_ALWAYS;
      for (int i = 0; i < 12; i++) load_bundle(entry + i, i < 11 ? OP_NOP : OP_HALT);
      axi_sync();
      set_irq_en(32'h1);
      for (int nop = 0; nop < 2 && (nop == 0 || latency % 2 == 0); nop++) begin
        first = entry + nop;
        timed_start(first, started);
        wait_done(200, "NOP and HALT program");
        latency = done_rose_at - started;
        clear_status();
      end
      if (latency % 2 == 0) fail($sformatf("HALT sets DONE %0d cycles after START with either NOP count", latency));

      for (int shift = -2; shift <= 2; shift += 2) begin
        longint target;
        logic [1:0] resp;
        logic [31:0] status;
        bit aw_ok;
        bit w_ok;
        bit b_ok;
        bit kept = shift <= 0;

        timed_start(first, started);
        target = longint'(started + latency) - 1 + shift;
        while (longint'(clk_count) + 2 < target) axi_step();
        if (longint'(clk_count) + 2 != target)
          fail($sformatf("the W1C write cannot be taken at edge %0d (now %0d)", target, clk_count));
        fork
          axi_aw(REG_STATUS, aw_ok);
          axi_w((32'h1 << DONE) | (32'h1 << IRQ), 4'hF, w_ok);
        join
        if (longint'(clk_count) != target)
          fail($sformatf("the W1C write was taken at edge %0d, not %0d", clk_count, target));
        axi_b(resp, b_ok);
        if (resp !== OKAY) fail($sformatf("W1C of STATUS answered %b", resp));
        if (done_rose_at - started != latency)
          fail($sformatf("HALT set DONE %0d cycles after START, %0d before", done_rose_at - started, latency));
        read_reg(REG_STATUS, status);
        if (status[DONE] !== kept || status[IRQ] !== kept || core_mon.done !== kept || core_mon.irq !== kept)
          fail($sformatf("W1C %0d cycles after HALT's set left STATUS 0x%08h, done %b, irq %b", shift, status,
                         core_mon.done, core_mon.irq));
        clear_status();
      end
      set_irq_en(32'h0);
    endtask

    // CYCLES, OPS and STALLS belong to the last ARR, so programs without one leave them alone.
    task axi_counters_hold(input logic [31:0] counters [3]);
      foreach (counters[i]) expect_reg(REG_CYCLES + 12'(4 * i), counters[i]);
    endtask

    // pipelined accesses against held-back responses
    task axi_backpressure();
      ready_mode_t modes[3] = '{READY_STRETCH, READY_TOGGLE, READY_RANDOM};

      foreach (modes[m]) begin
        logic [31:0] values[$];

        for (int i = 0; i < 8; i++) values.push_back($urandom);
        axi_b_mode = modes[m];
        axi_r_mode = modes[m];
        aw_waits = 0;
        w_waits = 0;
        ar_waits = 0;
        fork
          begin
            bit ok;

            foreach (values[i]) axi_aw(REG_SCRATCH, ok);
          end
          begin
            bit ok;

            foreach (values[i]) begin
              repeat ($urandom_range(1, 0)) axi_step();
              axi_w(values[i], 4'hF, ok);
            end
          end
          begin
            logic [1:0] resp;
            bit ok;

            foreach (values[i]) begin
              axi_b(resp, ok);
              if (ok && resp !== OKAY) fail($sformatf("pipelined write %0d answered %b", i, resp));
            end
          end
          begin
            bit ok;

            repeat (8) axi_ar(REG_ID, ok);
          end
          begin
            logic [31:0] data;
            logic [1:0] resp;
            bit ok;

            repeat (8) begin
              axi_r(data, resp, ok);
              if (ok && (resp !== OKAY || data !== TILE_ID))
                fail($sformatf("pipelined read of ID returned 0x%08h with %b", data, resp));
            end
          end
        join
        scratch_model = values[$];
        expect_reg(REG_SCRATCH, scratch_model);
        if (modes[m] == READY_STRETCH && (aw_waits == 0 || w_waits == 0 || ar_waits == 0))
          fail($sformatf("request readies never fell with the responses held back (AW %0d, W %0d, AR %0d)", aw_waits,
                         w_waits, ar_waits));
      end
      axi_b_mode = READY_ALWAYS;
      axi_r_mode = READY_ALWAYS;
    endtask

    // A read sees a write whose address and data were both taken no later than its own address.
    task axi_write_read_order();
      for (int i = 0; i < 12; i++) begin
        write_order_t order = write_order_t'(i % 3);
        int read_delay = (i / 3) % 4;
        logic [31:0] value = $urandom;
        logic [31:0] data;
        logic [1:0] write_resp;
        logic [1:0] read_resp;
        bit write_first;

        fork
          axi_write(REG_SCRATCH, value, 4'hF, order, write_resp);
          begin
            repeat (read_delay) axi_step();
            axi_read(REG_SCRATCH, data, read_resp);
          end
        join
        write_first = aw_taken_at <= ar_taken_at && w_taken_at <= ar_taken_at;
        if (write_resp !== OKAY || read_resp !== OKAY)
          fail($sformatf("write and read together answered %b and %b", write_resp, read_resp));
        else if (write_first && data !== value)
          fail($sformatf("read of SCRATCH after its write returned 0x%08h", data));
        else if (!write_first && data !== scratch_model)
          fail($sformatf("read of SCRATCH ahead of its write returned 0x%08h", data));
        scratch_model = value;
      end
    endtask

    task core_reset_assert(input int offset);
      repeat (offset) core_step();
      drive.rst_n = 1'b0;
      bt_abort = 1'b1;
    endtask

    task core_reset_release();
      drive.rst_n = 1'b1;
      core_step();
      released_at = $realtime;
      released_mid = core_mon.soc_aclk;
      bt_forget();
      bt_abort = 1'b0;
    endtask

    function int cycles_after_release(realtime taken);
      return $rtoi((taken - released_at) / period_ns + 0.5);
    endfunction

    task expect_taken(input string what, input realtime taken, input int cycles);
      if (cycles_after_release(taken) != cycles)
        fail($sformatf("%s was taken %0d cycles after the release was sampled, not %0d (mid %0d)", what,
                       cycles_after_release(taken), cycles, released_mid));
    endtask

    task beat_after_core_reset(input logic [15:0] word, input logic [63:0] beat);
      int gap_max = bt_gap_max;

      bt_gap_max = 0;
      bt_write_ok(word, beat);
      bt_gap_max = gap_max;
      expect_taken("the first beat after rst_n", bt_wr_taken_at, BEAT_AFTER_RST_N - released_mid);
    endtask

    // an AXI4-Lite write and a block-transfer beat offered together as soon as rst_n is sampled high
    task access_after_core_reset(input logic [15:0] word);
      logic [31:0] value = $urandom;
      logic [63:0] beat = {$urandom, $urandom};
      logic [1:0] resp;

      fork
        beat_after_core_reset(word, beat);
        begin
          axi_sync();
          axi_write(REG_SCRATCH, value, 4'hF, AW_WITH_W, resp);
        end
      join
      expect_taken("AW of the first AXI4-Lite write after rst_n", aw_taken_at, AXI_AFTER_RST_N - released_mid);
      expect_taken("W of the first AXI4-Lite write after rst_n", w_taken_at, AXI_AFTER_RST_N - released_mid);
      if (resp !== OKAY) fail($sformatf("the first AXI4-Lite write after rst_n answered %b", resp));
      axi_sync();
      expect_reg(REG_SCRATCH, value);
      bt_expect(word, beat, "first beat after rst_n");
      axi_sync();
    endtask

    task expect_core_reset_values();
      lost_expected = 1'b0;
      lost_irq_expected = 1'b0;
      expect_status(32'h0);
      expect_reg(REG_ENTRY, 32'h0, 32'h1FF);
      expect_reg(REG_IRQ_EN, 32'h0, IRQ_EN_BITS);
      if (core_mon.done !== 1'b0 || core_mon.irq !== 1'b0) fail("done or irq high after the core reset");
      irq_enabled = 1'b0;
      lost_irq_enabled = 1'b0;
    endtask

    task run_rst_core();
      logic [15:0] spare[$];

      case_read("fir");
      spare_words(16, spare);
      random_traffic_modes();

      // done, irq, LOST and both IRQ_EN bits high when the first reset comes
      load_countdown(508, 150);
      axi_sync();
      set_irq_en(32'h3);
      start_program(508);
      start_while_busy();
      expect_status(32'h1 << BUSY);
      wait_done(800, "countdown program");
      expect_irq_en();

      owed_reads_across_reset(phase, spare[0]);
      owed_writes_across_reset(1 - phase, spare[1]);
      for (int offset = 0; offset < 2; offset++) reset_during_kernel("fir", offset ^ phase);
      for (int offset = 0; offset < 2; offset++) pulse_core_reset(offset ^ phase);
      for (int delay = 20; delay < 24; delay++) begin
        reset_during_loads(delay);
        run_case("stallq");
      end

      random_traffic_modes();
      run_case("fir");
    endtask

    // rst_n in a loop whose loads in slots 0 to 2 share a bank while slot 3 reads another, so that words wait in
    // the return queues across stalls; the queues must come out of reset empty. Consecutive delays put rst_n at
    // different points of the loop.
    task reset_during_loads(input int delay);
      int entry = $urandom_range(500, 400);

      load_bundle(entry, op_movi(0, 0), op_movi(1, 1));
      for (int i = 1; i <= 2; i++)
        load_bundle(entry + i, op_lw(2, 0, 'h100), op_lw(3, 0, 'h101), op_lw(4, 0, 'h108), op_lw(5, 0, 'h102));
      load_bundle(entry + 3, op_bnz(1, entry + 1));
      axi_sync();
      start_program(entry);
      repeat (delay) core_step();
      if (core_mon.done) fail("the load loop halted");
      core_reset_assert(0);
      repeat (12) core_step();
      core_reset_release();
      wait_readies("rst_n during the load loop");
      axi_sync();
      expect_core_reset_values();
    endtask

    // With R held back when rst_n falls, the read already performed is answered normally and the two waiting in
    // the buffer are taken while the core is in reset.
    task owed_reads_across_reset(input int offset, input logic [15:0] word);
      logic [31:0] data [3];
      logic [1:0] resp [3];

      axi_sync();
      axi_r_mode = READY_LOW;
      fork
        begin
          bit ok;

          repeat (3) axi_ar(REG_ID, ok);
        end
        begin
          bit ok;

          foreach (data[i]) axi_r(data[i], resp[i], ok);
        end
        begin
          repeat (12) axi_step();
          core_reset_assert(offset);
          repeat (12) core_step();
          axi_r_mode = READY_RANDOM;
        end
      join
      core_reset_release();

      if (resp[0] !== OKAY || data[0] !== TILE_ID)
        fail($sformatf("the read performed before rst_n returned 0x%08h with %b", data[0], resp[0]));
      for (int i = 1; i < 3; i++)
        if (resp[i] !== SLVERR || data[i] !== '0)
          fail($sformatf("read %0d taken while the core was in reset returned 0x%08h with %b", i, data[i], resp[i]));

      access_after_core_reset(word);
      expect_core_reset_values();
    endtask

    task owed_writes_across_reset(input int offset, input logic [15:0] word);
      logic [31:0] values [3] = '{$urandom, $urandom, $urandom};
      logic [1:0] resp [3];

      axi_sync();
      axi_b_mode = READY_LOW;
      fork
        begin
          bit ok;

          repeat (3) axi_aw(REG_SCRATCH, ok);
        end
        begin
          bit ok;

          foreach (values[i]) axi_w(values[i], 4'hF, ok);
        end
        begin
          bit ok;

          foreach (resp[i]) axi_b(resp[i], ok);
        end
        begin
          repeat (12) axi_step();
          core_reset_assert(offset);
          repeat (12) core_step();
          axi_b_mode = READY_RANDOM;
        end
      join
      core_reset_release();

      if (resp[0] !== OKAY) fail($sformatf("the write performed before rst_n answered %b", resp[0]));
      for (int i = 1; i < 3; i++)
        if (resp[i] !== SLVERR) fail($sformatf("write %0d taken while the core was in reset answered %b", i, resp[i]));

      access_after_core_reset(word);
      expect_core_reset_values();
    endtask

    // rst_n during a kernel, with STATUS polled over AXI4-Lite and beats on spare words. The poll's read that waits
    // through the reset is the first AXI4-Lite access after it.
    task reset_during_kernel(input string name, input int offset);
      logic [15:0] spare[$];
      logic [63:0] beat = {$urandom, $urandom};
      bit first_read_seen = 1'b0;

      case_read(name);
      spare_words(8, spare);
      case_send();
      axi_sync();
      axi_b_mode = READY_ALWAYS;
      axi_r_mode = READY_ALWAYS;
      set_irq_en(32'h1);
      case_start();
      wait_array_mode();

      traffic_stop = 1'b0;
      fork
        while (!first_read_seen) begin
          logic [31:0] status;
          logic [1:0] resp;

          axi_read(REG_STATUS, status, resp);
          if (resp === SLVERR && status !== '0)
            fail($sformatf("STATUS read with SLVERR during rst_n returned 0x%08h", status));
          else if (resp !== OKAY && resp !== SLVERR)
            fail($sformatf("STATUS read during rst_n answered %b", resp));
          if (traffic_stop && ar_taken_at > released_at) begin
            first_read_seen = 1'b1;
            expect_taken("the first read after rst_n", ar_taken_at, AXI_AFTER_RST_N - released_mid);
            if (resp !== OKAY || (status & STATUS_BITS) !== 32'h0)
              fail($sformatf("the first read after rst_n returned STATUS 0x%08h with %b", status, resp));
          end
        end
        while (!traffic_stop && !bt_abort) begin
          logic [63:0] value = {$urandom, $urandom};
          logic [63:0] data;
          bit ok;

          bt_write_ok(spare[0], value);
          bt_read(spare[0], data, ok);
          if (ok && !bt_abort && data !== value) fail("beat read back wrong before rst_n");
        end
        begin
          repeat ($urandom_range(30, 4)) axi_step();
          if (core_mon.done) fail($sformatf("%s ended before rst_n was asserted", name));
          core_reset_assert(offset);
          repeat ($urandom_range(14, 10)) core_step();
          core_reset_release();
          traffic_stop = 1'b1;
          beat_after_core_reset(spare[1], beat);
        end
      join
      axi_sync();
      expect_core_reset_values();
      expect_reg(REG_SCRATCH, 32'h0);
      bt_expect(spare[1], beat, "first beat after rst_n");
      axi_sync();
    endtask

    task wait_array_mode();
      logic [31:0] status;

      do begin
        read_reg(REG_STATUS, status);
        if (status[DONE]) begin
          fail($sformatf("case %s ended before array mode was seen", case_name));
          return;
        end
      end while (!status[ARRAY]);
    endtask

    // A pulse of one core cycle still resets the core. Counted from the edge s that samples it, the readies are
    // low from s + 2 to s + 5, or one edge later when s falls between SoC edges.
    task pulse_core_reset(input int offset);
      int mid;

      write_reg(REG_SCRATCH, $urandom | 32'h1);
      write_reg(REG_ENTRY, 32'h1FF);
      repeat (offset) core_step();
      drive.rst_n = 1'b0;
      core_step();
      drive.rst_n = 1'b1;
      mid = core_mon.soc_aclk;
      for (int k = 1; k <= 10; k++) begin
        bit low_expected = k >= 3 + mid && k <= 6 + mid;
        bit [4:0] readies;

        core_step();
        readies = {core_mon.s_axi_awready, core_mon.s_axi_wready, core_mon.s_axi_arready, core_mon.bt_wr_ready,
                   core_mon.bt_rd_req_ready};
        if (readies !== (low_expected ? 5'b00000 : 5'b11111))
          fail($sformatf("readies %b at s + %0d after a one-cycle rst_n pulse (mid %0d)", readies, k - 1, mid));
      end
      axi_sync();
      expect_reg(REG_SCRATCH, 32'h0);
      expect_core_reset_values();
    endtask

    // channel reset
    task axi_reset_assert();
      axi_abort = 1'b1;
      traffic_stop = 1'b1;
      drive.s_axi_aresetn = 1'b0;
      drive.s_axi_awvalid = 1'b0;
      drive.s_axi_wvalid = 1'b0;
      drive.s_axi_arvalid = 1'b0;
    endtask

    // Valids go up as the tile first samples s_axi_aresetn high.
    task axi_reset_release();
      drive.s_axi_aresetn = 1'b1;
      axi_step();
      axi_abort = 1'b0;
      released_at = $realtime;
    endtask

    task access_after_axi_reset(input logic [31:0] kept);
      logic [31:0] value = $urandom;
      logic [31:0] data;
      logic [1:0] write_resp;
      logic [1:0] read_resp;

      fork
        axi_write(REG_SCRATCH, value, 4'hF, AW_WITH_W, write_resp);
        axi_read(REG_ENTRY, data, read_resp);
      join
      expect_taken("AW of the first write after s_axi_aresetn", aw_taken_at, AXI_AFTER_ARESETN);
      expect_taken("W of the first write after s_axi_aresetn", w_taken_at, AXI_AFTER_ARESETN);
      expect_taken("AR of the first read after s_axi_aresetn", ar_taken_at, AXI_AFTER_ARESETN);
      if (write_resp !== OKAY || read_resp !== OKAY)
        fail($sformatf("the first accesses after s_axi_aresetn answered %b and %b", write_resp, read_resp));
      if ((data & 32'h1FF) !== (kept & 32'h1FF))
        fail($sformatf("ENTRY reads 0x%03h after s_axi_aresetn, not 0x%03h", data, kept));
      expect_reg(REG_SCRATCH, value);
    endtask

    task axi_traffic();
      while (!traffic_stop) begin
        logic [31:0] value = $urandom;
        logic [31:0] data;
        logic [1:0] resp;

        case ($urandom_range(2, 0))
          0: begin
            axi_write(REG_SCRATCH, value, 4'hF, any_order(), resp);
            if (!axi_abort) begin
              if (resp !== OKAY) fail($sformatf("SCRATCH write during the kernel answered %b", resp));
              scratch_model = value;
            end
          end
          1: begin
            axi_read(REG_SCRATCH, data, resp);
            if (!axi_abort && (resp !== OKAY || data !== scratch_model))
              fail($sformatf("SCRATCH read during the kernel returned 0x%08h with %b", data, resp));
          end
          default: begin
            axi_read(REG_ID, data, resp);
            if (!axi_abort && (resp !== OKAY || data !== TILE_ID))
              fail($sformatf("ID read during the kernel returned 0x%08h with %b", data, resp));
          end
        endcase
      end
    endtask

    task run_rst_axi();
      // in mid-traffic while fir runs
      case_read("fir");
      case_send();
      axi_sync();
      scratch_model = $urandom;
      write_reg(REG_SCRATCH, scratch_model);
      case_start();

      // LOST holds across s_axi_aresetn
      start_while_busy();
      axi_b_mode = random_ready_mode();
      axi_r_mode = random_ready_mode();
      traffic_stop = 1'b0;
      fork
        axi_traffic();
        begin
          repeat ($urandom_range(60, 20)) axi_step();
          if (core_mon.done) fail("fir ended before s_axi_aresetn was asserted");
          axi_reset_assert();
          repeat ($urandom_range(6, 4)) axi_step();
        end
      join
      axi_reset_release();
      axi_b_mode = READY_ALWAYS;
      axi_r_mode = READY_ALWAYS;
      access_after_axi_reset(case_info[0]);
      wait_done(case_info[5], "case fir across s_axi_aresetn");
      case_counters();
      case_compare_counters();
      case_check_memory();
      axi_sync();
      case_clear();

      // a pulse of one SoC clock cycle while a read response is held back
      case_read("sad");
      case_send();
      axi_sync();
      scratch_model = $urandom;
      write_reg(REG_SCRATCH, scratch_model);
      case_start();
      axi_r_mode = READY_LOW;
      fork
        begin
          logic [31:0] data;
          logic [1:0] resp;

          axi_read(REG_SCRATCH, data, resp);
          if (!axi_abort) fail("the held read was answered across s_axi_aresetn");
        end
        begin
          repeat (8) axi_step();
          if (!axi_mon.s_axi_rvalid) fail("no read response was waiting before s_axi_aresetn");
          if (core_mon.done) fail("sad ended before s_axi_aresetn was asserted");
          axi_reset_assert();
          axi_step();
          drive.s_axi_aresetn = 1'b1;
        end
      join
      repeat (4) axi_step();
      for (int n = 0; n < 8; n++) begin
        axi_step();
        if (axi_mon.s_axi_rvalid) fail("R valid stayed up after s_axi_aresetn");
      end
      axi_abort = 1'b0;
      released_at = $realtime;
      axi_r_mode = READY_ALWAYS;
      expect_reg(REG_SCRATCH, scratch_model);
      wait_done(case_info[5], "case sad across s_axi_aresetn");
      case_counters();
      case_compare_counters();
      case_check_memory();
      axi_sync();
      case_clear();
    endtask

  endclass
