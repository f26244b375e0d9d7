// Runs selected by +test

  typedef struct {
    int pair;
    int entry;
    int delay;
    logic [63:0] data;
  } timed_write_t;

  bit traffic_on = 1'b0;

  localparam logic [11:0] COUNTER_REGS [5] = '{REG_CYCLES, REG_OPS, REG_STALLS, REG_PC, REG_STATUS};

  class diff_runs extends diff_master;

    function logic [15:0] ctx_address(int pair, int entry);
      return 16'h2000 + 16'(256 * pair + entry);
    endfunction

    function logic [63:0] pair_word(int pair, int entry);
      return {ctx_image[2 * pair + 1][entry], ctx_image[2 * pair][entry]};
    endfunction

    function logic [63:0] pair_alternative(int pair, int entry);
      return {ctx_alt[2 * pair + 1][entry], ctx_alt[2 * pair][entry]};
    endfunction

    task load_image();
      for (int b = 0; b < 512; b++)
        if (bundle_used[b]) begin
          bt_write(16'h1000 + 16'(2 * b), bundle_image[b][63:0]);
          bt_write(16'h1001 + 16'(2 * b), bundle_image[b][127:64]);
        end
      foreach (data_beats[i]) bt_write(data_beats[i].addr, data_beats[i].data);
      for (int e = 0; e < 256; e++)
        if (entry_used[e])
          for (int p = 0; p < PAIRS; p++) bt_write(ctx_address(p, e), pair_word(p, e));
      axi_write(REG_ENTRY, program_entry);
    endtask

    task read_counters();
      logic [31:0] data;

      foreach (COUNTER_REGS[i]) axi_read(COUNTER_REGS[i], data);
    endtask

    // A new image is loaded only into an idle tile, since it is not a legal change of the running program.
    task wait_idle();
      logic [31:0] status = 32'h1;

      for (int n = 0; n < 400 && status[0]; n++) axi_read(REG_STATUS, status);
      if (status[0]) fail("the tile stayed busy");
    endtask

    task clear_status();
      axi_write(REG_STATUS, 32'h16);
    endtask

    // One run of the loaded program with context writes at fixed delays after the start, each delay counted
    // from the first edge after the start cycle, so that a write of delay d reaches its macro in cycle
    // start + d + 2. The entries get their image back afterwards. Gives the cycles from start to done.
    task run_with_writes(input timed_write_t writes[$], output int length);
      int starts_before = starts;

      fork
        axi_write(REG_CTRL, 32'h1);
        begin
          longint unsigned base;

          wait (starts != starts_before);
          core_step();
          base = core_edges;
          foreach (writes[i]) begin
            while (core_edges - base < longint'(writes[i].delay)) core_step();
            bt_write(ctx_address(writes[i].pair, writes[i].entry), writes[i].data);
          end
        end
      join
      wait_done(20000, "directed program");
      length = int'(cycle - start_cycle);
      bt_read_list(result_words);
      read_counters();
      clear_status();
      foreach (writes[i]) bt_write(ctx_address(writes[i].pair, writes[i].entry),
                                   pair_word(writes[i].pair, writes[i].entry));
    endtask

    // Single writes of every pair (or those of +row) and the given entries, swept over cycles first to last of
    // the run from START, or with +offset=1 or +offset=2 only where the run without writes reads the entry
    // one or two cycles later. A write of delay d reaches its macro in cycle start + d + 2.
    task sweep_entries(input int entries[$], input int first, input int last, input int offset, input int row,
                       inout int runs);
      for (int pair = 0; pair < PAIRS; pair++)
        foreach (entries[i]) begin
          int delays[$];

          delays.delete();
          if (row < 0 || pair / 2 == row) begin
            if (offset == 0)
              for (int delay = first; delay <= last; delay++) delays.push_back(delay);
            else
              foreach (reads_seen[r])
                if (reads_seen[r].row == pair / 2 && reads_seen[r].entry == entries[i])
                  delays.push_back(reads_seen[r].cycle - offset - 1);
          end
          foreach (delays[d]) begin
            timed_write_t writes[$];
            int unused;

            writes.delete();
            run_note = $sformatf("sweep run %0d: pair %0d, entry %0d, delay %0d", runs, pair, entries[i], delays[d]);
            writes.push_back('{pair, entries[i], delays[d], pair_alternative(pair, entries[i])});
            run_with_writes(writes, unused);
            runs++;
          end
        end
    endtask

    // one run without writes, which gives the length from START to done and each row's reads
    task calibrate(output int length);
      timed_write_t none[$];

      reads_seen.delete();
      record_reads = 1'b1;
      run_with_writes(none, length);
      record_reads = 1'b0;
    endtask

    // single writes: the loop program over its whole run, then the one-step loop of the modes program over
    // the cycles around it
    task run_sweep();
      int length;
      int offset = 0;
      int row = -1;
      int runs = 0;
      int first = -1;
      int last = 0;

      void'($value$plusargs("offset=%d", offset));
      void'($value$plusargs("row=%d", row));
      loop_program(64);
      load_image();
      calibrate(length);
      $display("sweep: the loop program takes %0d cycles from START to done", length);
      sweep_entries('{0, 2, 3, 7, 9}, 0, length + 2, offset, row, runs);

      modes_program(100);
      load_image();
      calibrate(length);
      foreach (reads_seen[r])
        if (reads_seen[r].entry == 18) begin
          if (first < 0) first = reads_seen[r].cycle - 8;
          last = reads_seen[r].cycle + 2;
        end
      $display("sweep: the one-step loop is read from cycle %0d to %0d of %0d", first + 8, last - 2, length);
      sweep_entries('{18}, first, last, offset, row, runs);
      $display("sweep: %0d runs", runs);
    endtask

    // two writes in consecutive cycles, swept over a program that switches modes, branches and leaves a loop
    task run_modes();
      timed_write_t none[$];
      int length;
      int runs = 0;
      int combos [7][4] = '{'{0, 0, 2, 16}, '{4, 9, 1, 23}, '{2, 5, 5, 6}, '{1, 2, 3, 5}, '{0, 16, 0, 17},
                            '{4, 2, 4, 2}, '{1, 18, 3, 18}};

      modes_program(100);
      load_image();
      run_with_writes(none, length);
      $display("modes: the program takes %0d cycles from START to done", length);
      foreach (combos[c])
        for (int delay = 0; delay <= length + 2; delay++) begin
          timed_write_t writes[$];
          int unused;
          int first_pair = combos[c][0];
          int first_entry = combos[c][1];
          int second_pair = combos[c][2];
          int second_entry = combos[c][3];
          logic [63:0] second = pair_alternative(second_pair, second_entry);

          // the same entry twice: the new word, then the old one again
          writes.delete();
          if (first_pair == second_pair && first_entry == second_entry) second = pair_word(second_pair, second_entry);
          run_note = $sformatf("modes run %0d: pairs %0d and %0d, entries %0d and %0d, delay %0d", runs, first_pair,
                               second_pair, first_entry, second_entry, delay);
          writes.push_back('{first_pair, first_entry, delay, pair_alternative(first_pair, first_entry)});
          writes.push_back('{second_pair, second_entry, delay + 1, second});
          run_with_writes(writes, unused);
          runs++;
        end
      $display("modes: %0d runs", runs);
    endtask

    // the multiplier on corner values, once with the response channel always ready and once stretched
    task run_mul();
      timed_write_t none[$];
      int length;

      for (int pass = 0; pass < 2; pass++) begin
        bt_rsp_mode = pass == 0 ? READY_ALWAYS : READY_STRETCH;
        run_note = $sformatf("multiply pass %0d", pass);
        mul_program(200);
        load_image();
        run_with_writes(none, length);
      end
    endtask

    // random programs under random traffic
    task random_bt_write();
      int pick = $urandom_range(99, 0);

      if (pick < 35) begin
        bt_write(16'($urandom_range(16'h3FF, 0)), {$urandom, $urandom});
      end else if (pick < 70) begin
        int pair = $urandom_range(PAIRS + 1, 0);
        int entry = $urandom_range(3, 0) != 0 ? pick_used_entry() : $urandom_range(255, 0);
        logic [31:0] words [2];

        for (int h = 0; h < 2; h++) begin
          int unit = 2 * pair + h;

          if (unit >= UNITS) words[h] = $urandom;
          else if (unit < 4) words[h] = random_of_latency(ctx_class[unit][entry]);
          else words[h] = random_array_word();
          if (unit < UNITS) ctx_image[unit][entry] = words[h];
        end
        bt_write(ctx_address(pair, entry), {words[1], words[0]});
      end else if (pick < 90) begin
        int address = $urandom_range(511, 0);
        logic [127:0] value;

        if ($urandom_range(1, 0)) address = pick_used_bundle();
        value = bundle_used[address] ? random_bundle(address) : {$urandom, $urandom, $urandom, $urandom};
        bundle_image[address] = value;
        bt_write(16'h1000 + 16'(2 * address), value[63:0]);
        bt_write(16'h1001 + 16'(2 * address), value[127:64]);
      end else if (pick < 95) begin
        bt_write(16'h1000 + 16'(2 * $urandom_range(511, 0)), {$urandom, $urandom});
      end else begin
        bt_write(16'h2800 + 16'($urandom_range(16'hD7FF, 0)), {$urandom, $urandom});
      end
    endtask

    function int pick_used_entry();
      int chosen = 0;
      int seen = 0;

      for (int e = 0; e < 256; e++)
        if (entry_used[e]) begin
          seen++;
          if ($urandom_range(seen - 1, 0) == 0) chosen = e;
        end
      return chosen;
    endfunction

    function int pick_used_bundle();
      int chosen = 0;
      int seen = 0;

      for (int b = 0; b < 512; b++)
        if (bundle_used[b]) begin
          seen++;
          if ($urandom_range(seen - 1, 0) == 0) chosen = b;
        end
      return chosen;
    endfunction

    task bt_writer();
      while (traffic_on) begin
        core_steps($urandom_range(12, 0));
        if (traffic_on && !core_abort) random_bt_write();
      end
    endtask

    task bt_reader();
      while (traffic_on) begin
        core_steps($urandom_range(12, 0));
        if (traffic_on && !core_abort) begin
          case ($urandom_range(3, 0))
            0: bt_request(16'($urandom_range(16'h3FF, 0)));
            1: bt_request(16'h1000 + 16'($urandom_range(16'h3FF, 0)));
            2: bt_request(16'h2000 + 16'($urandom_range(16'h7FF, 0)));
            default: bt_request(16'($urandom));
          endcase
        end
      end
    endtask

    task random_axi_access();
      logic [11:0] regs [11] = '{REG_CTRL, REG_STATUS, REG_ENTRY, REG_IRQ_EN, REG_CYCLES, REG_OPS, REG_STALLS,
                                 REG_PC, REG_SCRATCH, REG_ID, 12'h02C};
      logic [31:0] data;

      case ($urandom_range(5, 0))
        0: axi_write(REG_SCRATCH, $urandom, 4'($urandom));
        1: axi_write(REG_IRQ_EN, $urandom_range(3, 0));
        2: axi_write(REG_STATUS, $urandom, 4'($urandom));
        3: axi_write(regs[4'($urandom_range(10, 4))], $urandom);
        default: axi_read(regs[4'($urandom_range(10, 0))], data);
      endcase
    endtask

    // rst_n for a few cycles; the masters give up what is in flight. Even a pulse of one cycle holds the readies
    // low from two to six cycles after it, so the wait for them starts later.
    task core_reset();
      core_abort = 1'b1;
      drive.rst_n = 1'b0;
      core_steps($urandom_range(12, 1));
      drive.rst_n = 1'b1;
      core_steps(10);
      wait_readies("rst_n");
      bt_responses = bt_requests;
      core_abort = 1'b0;
    endtask

    // START, AXI4-Lite traffic until done or a reset, then the counters
    task random_start();
      logic [31:0] status = '0;
      int polls = 0;
      bit reset_now = $urandom_range(9, 0) == 0;

      axi_write(REG_CTRL, 32'h1);
      while (!status[1] && polls < 400 && !reset_now) begin
        if ($urandom_range(3, 0) == 0) axi_write(REG_CTRL, 32'h1);
        random_axi_access();
        axi_read(REG_STATUS, status);
        polls++;
        reset_now = $urandom_range(99, 0) == 0;
      end
      if (reset_now) begin
        core_reset();
        axi_write(REG_ENTRY, program_entry);
      end else if (!status[1]) begin
        fail("random program: no DONE after 400 polls");
      end else begin
        read_counters();
        clear_status();
      end
    endtask

    task run_random();
      int programs = 60;
      int starts_each = 4;

      void'($value$plusargs("programs=%d", programs));
      for (int n = 0; n < programs; n++) begin
        bt_rsp_mode = ready_mode_t'($urandom_range(3, 0));
        axi_resp_mode = ready_mode_t'($urandom_range(3, 0));
        random_program($urandom_range(400, 0));
        run_note = $sformatf("random program %0d", n);
        load_image();
        traffic_on = 1'b1;
        fork
          bt_writer();
          bt_reader();
          begin
            for (int s = 0; s < starts_each; s++) random_start();
            traffic_on = 1'b0;
          end
        join
        bt_drain();
        wait_idle();
      end

      // every memory word and register, so that state left behind by a difference reaches a port
      bt_rsp_mode = READY_ALWAYS;
      for (int w = 0; w < 16'h400; w++) bt_request(16'(w));
      for (int b = 0; b < 512; b++)
        if (bundle_used[b]) begin
          bt_request(16'h1000 + 16'(2 * b));
          bt_request(16'h1001 + 16'(2 * b));
        end
      for (int p = 0; p < PAIRS; p++)
        for (int e = 0; e < 64; e++) bt_request(ctx_address(p, e));
      bt_drain();
      read_counters();
    endtask

  endclass
