// Runs of the one-row level that depend on the row count

  class tile_r1_test extends tile_test;

    function logic [15:0] context_address(input int pair, input int entry);
      return 16'h2000 + 16'(256 * pair + entry);
    endfunction

    // ID, at the start of every run
    task expect_tile_id();
      logic [31:0] id;

      axi_sync();
      read_reg(REG_ID, id);
      if (id !== TILE_ID)
        fail($sformatf("ID reads 0x%08h, expected 0x%08h for %0d array row and metal revision %0d", id, TILE_ID,
                       ARRAY_ROWS, METAL_REV));
    endtask

    task run_array();
      super.run_array();
      unbuilt_beat_in_array("fir");
    endtask

    // A beat to a context word of a row that is not built takes the context memories' port as a beat to a built
    // pair does, so the tile stalls in the next cycle and both CYCLES and STALLS count that cycle. The case must
    // not stall on its own, because a stall of its own in that cycle would hide the beat's.
    task unbuilt_beat_in_array(input string name);
      int pair = $urandom_range(MAP_PAIRS - 1, PAIRS);
      int entry = $urandom_range(255, 0);
      logic [15:0] word = context_address(pair, entry);
      logic [15:0] alias_word = context_address(pair % PAIRS, entry);
      logic [63:0] alias_value;
      logic [31:0] status;
      string what;
      bit ok;

      what = $sformatf("case %s with a beat to 0x%04h (pair %0d, not built)", name, word, pair);
      case_read(name);
      if (!case_info[4][0] || case_info[3] != 0)
        fail($sformatf("case %s has no exact counters or stalls on its own (flags %0d, STALLS %0d)", name,
                       case_info[4], case_info[3]));
      case_send();
      bt_read(alias_word, alias_value, ok);
      axi_sync();
      case_start();
      wait_array_mode();
      bt_gap_max = 0;
      bt_write_ok(word, {$urandom, $urandom} | 64'h1);
      axi_sync();
      read_reg(REG_STATUS, status);
      if (!status[ARRAY]) fail({what, ": the array had returned before the beat's stall"});

      wait_done(case_info[5], what);
      case_counters();
      if (case_ops !== case_info[2] || case_cycles !== case_info[1] + 1 || case_stalls !== case_info[3] + 1)
        fail($sformatf("%s: CYCLES %0d OPS %0d STALLS %0d, expected %0d %0d %0d", what, case_cycles, case_ops,
                       case_stalls, case_info[1] + 1, case_info[2], case_info[3] + 1));
      case_check_memory();
      bt_expect(word, '0, {what, ", read back"});
      bt_expect(alias_word, alias_value, {what, ", the built word of the same entry"});
      axi_sync();
      case_clear();
    endtask

    // block-transfer traffic while fir runs, on the built pairs
    task run_bt_traffic();
      logic [15:0] spare[$];
      logic [63:0] spare_value [int];
      logic [15:0] free_context[$];
      logic [63:0] context_value [int];
      int bundle = -1;
      int entry [2] = '{-1, -1};
      int pairs [2];
      logic [63:0] bundle_half [2];
      logic [63:0] context_word [2];
      int beats_while_busy = 0;

      case_read("fir");
      spare_words(32, spare);
      pairs[0] = $urandom_range(1, 0);
      pairs[1] = $urandom_range(PAIRS - 1, 2);
      for (int b = 511; b >= 0 && bundle < 0; b--)
        if (!case_uses[16'h1000 + 16'(2 * b)] && !case_uses[16'h1001 + 16'(2 * b)]) bundle = b;
      foreach (pairs[u])
        for (int e = 255; e >= 0 && entry[u] < 0; e--)
          if (!case_uses[context_address(pairs[u], e)]) entry[u] = e;
      if (bundle < 0 || entry[0] < 0 || entry[1] < 0)
        fail("fir leaves no instruction bundle or context entry free");
      for (int pair = 0; pair < PAIRS; pair++)
        for (int e = 0; e < 256 && free_context.size() < 4 * (pair + 1); e++)
          if (!case_uses[context_address(pair, e)] && !(pair == pairs[0] && e == entry[0]) &&
              !(pair == pairs[1] && e == entry[1]))
            free_context.push_back(context_address(pair, e));
      if (free_context.size() != 4 * PAIRS)
        fail($sformatf("fir leaves only %0d context entries free", free_context.size()));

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
        bt_write_ok(context_address(pairs[u], entry[u]), context_word[u]);
      end
      bt_expect(16'h1000 + 16'(2 * bundle), bundle_half[0], "instruction bundle, low half");
      bt_expect(16'h1001 + 16'(2 * bundle), bundle_half[1], "instruction bundle, high half");
      foreach (pairs[u]) bt_expect(context_address(pairs[u], entry[u]), context_word[u], "context word");
      bt_context_burst();
      if (core_mon.done) fail("fir ended before the instruction and context writes were done");

      // scratchpad words that fir leaves alone, with every response pattern, and context words now and then
      for (int pass = 0; !core_mon.done && pass < 400; pass++) begin
        int k = $urandom_range(spare.size() - 1, 0);
        logic [63:0] value = {$urandom, $urandom};

        bt_rsp_mode = ready_mode_t'((pass / 8) % 4);
        bt_gap_max = (pass / 4) % 3;
        case ($urandom_range(9, 0))
          0, 1: begin
            bt_write_ok(spare[k], value);
            spare_value[k] = value;
          end
          2, 3: if (spare_value.exists(k)) bt_expect(spare[k], spare_value[k], "spare word");
          4, 5: begin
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
          6, 7: begin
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
          8: begin
            int c = $urandom_range(free_context.size() - 1, 0);

            bt_write_ok(free_context[c], value);
            context_value[c] = value;
            bt_expect(free_context[c], value, "free context word of a built pair");
          end
          default: begin
            logic [15:0] word = context_address($urandom_range(MAP_PAIRS - 1, PAIRS), $urandom_range(255, 0));

            bt_write_ok(word, value);
            bt_expect(word, '0, "context word of a pair that is not built");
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
      foreach (context_value[c]) bt_expect(free_context[c], context_value[c], "free context word after fir");
      axi_sync();
      case_clear();

      bt_outstanding_limit(spare);
      bt_map_edges();
      bt_bundle_staging(bundle, bundle - 1);
      bt_late_words();
    endtask

    // Back-to-back writes and reads of free context entries of every built pair at once while the tile runs
    task bt_context_burst();
      logic [15:0] addrs[$];
      logic [63:0] values[$];
      int gap_max = bt_gap_max;
      int half;

      for (int pair = 0; pair < PAIRS; pair++)
        for (int e = 255; e >= 0 && addrs.size() < 3 * (pair + 1); e--)
          if (!case_uses[context_address(pair, e)]) begin
            addrs.push_back(context_address(pair, e));
            values.push_back({$urandom, $urandom});
          end
      if (addrs.size() != 3 * PAIRS) fail($sformatf("only %0d free context entries", addrs.size()));
      half = addrs.size() / 2;
      bt_gap_max = 0;
      for (int i = 0; i < half; i++) bt_write_ok(addrs[i], values[i]);
      fork
        for (int i = half; i < addrs.size(); i++) bt_write_ok(addrs[i], values[i]);
        bt_expect_all(addrs[0:half-1], values[0:half-1], "context word read in a burst");
      join
      bt_expect_all(addrs[half:$], values[half:$], "context word written in a burst");
      bt_gap_max = gap_max;
    endtask

    // The first and last entry of every pair in the map. The built pairs read back what was written, and the pairs
    // that are not built, written after them at the same entries, read as 0 and leave them alone. Addresses
    // outside the map behave likewise.
    task bt_map_edges();
      logic [15:0] mapped[$] = '{16'h0000, 16'h0001, 16'h03FF, 16'h1000, 16'h1001, 16'h13FF};
      logic [15:0] unmapped[$] = '{16'h0400, 16'h0800, 16'h0FFF, 16'h1400, 16'h1401, 16'h1FFF, 16'h2800, 16'h3000,
                                   16'h4000, 16'h8000, 16'hFFFE};
      logic [15:0] built[$];
      logic [63:0] built_values[$];
      logic [63:0] previous[$];
      logic [63:0] zeros[$];

      for (int pair = 0; pair < MAP_PAIRS; pair++)
        for (int last = 0; last < 2; last++) begin
          logic [15:0] word = context_address(pair, last * 255);

          if (pair < PAIRS) begin
            built.push_back(word);
            built_values.push_back({$urandom, $urandom});
          end else begin
            unmapped.push_back(word);
          end
        end

      foreach (mapped[i]) begin
        logic [63:0] data;
        bit ok;

        bt_read(mapped[i], data, ok);
        previous.push_back(data);
      end
      foreach (built[i]) bt_write_ok(built[i], built_values[i]);
      foreach (unmapped[i]) begin
        bt_write_ok(unmapped[i], {$urandom, $urandom});
        zeros.push_back('0);
      end
      bt_expect_all(unmapped, zeros, "outside the map or not built");
      bt_expect_all(built, built_values, "context word of a built pair after writes to the pairs not built");
      bt_expect_all(mapped, previous, "mapped word after writes outside the map");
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

    // Reads of the first and the last step's context words wait behind a held response channel while the array
    // loops over the steps between, which no waiting read may disturb. With one row the first step holds only
    // four pairs, so the last step's words are read as well. A fifth read must find the request ready low behind
    // four outstanding.
    task bt_held_context_reads();
      logic [15:0] addrs[$];
      logic [63:0] expected[$];
      bit late [logic [15:0]];
      int first_entry = 255;
      int last_entry = 0;
      int held_back = 0;

      foreach (case_late[i]) late[case_late[i].addr] = 1'b1;
      foreach (case_load[i])
        if (case_load[i].addr inside {[16'h2000 : 16'h2000 + 16'(256 * PAIRS - 1)]}) begin
          first_entry = case_load[i].addr[7:0] < first_entry ? case_load[i].addr[7:0] : first_entry;
          last_entry = case_load[i].addr[7:0] > last_entry ? case_load[i].addr[7:0] : last_entry;
        end
      foreach (case_load[i])
        if (case_load[i].addr inside {[16'h2000 : 16'h2000 + 16'(256 * PAIRS - 1)]} &&
            case_load[i].addr[7:0] inside {first_entry, last_entry} && !late.exists(case_load[i].addr)) begin
          addrs.push_back(case_load[i].addr);
          expected.push_back(case_load[i].data);
        end

      bt_rsp_mode = READY_LOW;
      fork
        bt_expect_all(addrs, expected, "context word read with the response held");
        begin
          int outstanding = bt_tag_next - bt_tag_answered;

          for (int n = 0; n < 60; n++) begin
            core_step();
            if (core_mon.bt_rd_req_valid && !core_mon.bt_rd_req_ready) begin
              if (outstanding != 4)
                fail($sformatf("the read request ready was low with %0d reads outstanding", outstanding));
              held_back++;
            end
            outstanding += int'(core_mon.bt_rd_req_valid && core_mon.bt_rd_req_ready);
            outstanding -= int'(core_mon.bt_rd_rsp_valid && core_mon.bt_rd_rsp_ready);
            if (outstanding > 4) fail($sformatf("%0d reads outstanding with the response held", outstanding));
          end
          bt_rsp_mode = READY_ALWAYS;
        end
      join
      if (held_back == 0)
        fail($sformatf("the read request ready held back none of %0d context reads with the response held",
                       addrs.size()));
    endtask

  endclass
