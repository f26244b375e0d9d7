// Runs selected by +test

  // programs of our own
  localparam logic [31:0] OP_NOP = 32'h0000_0000;
  localparam int STORE_DATA = 'h5A5A;
  localparam int STORE_ENTRY = 100;
  // 32-bit words of the store loop, all in bank 0
  localparam int STORE_WORDS[4] = '{'h400, 'h408, 'h410, 'h418};

  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_ENTRY = 12'h008;

  // bundle whose low half is staged at the readies' fall
  localparam logic [15:0] STAGED_BUNDLE = 16'h1100;

  // Tasks are class methods that wait for an edge by counting edges and drive only through drive, which keeps
  // clear of the simulator's faults with event controls and clocking drives.
  class port_reset_test;

    task core_step();
      longint unsigned seen = clk_count;

      wait (clk_count != seen);
    endtask

    task steps(input int count);
      for (int n = 0; n < count; n++) core_step();
    endtask

    task power_on();
      bit up = 1'b0;

      steps(16);
      drive.rst_n = 1'b1;
      core_step();
      if (!axi_edge) core_step();
      drive.s_axi_aresetn = 1'b1;
      core_step();
      armed = 1'b1;
      for (int n = 0; n < 60 && !up; n++) begin
        core_step();
        up = core_mon.bt_wr_ready && core_mon.bt_rd_req_ready && core_mon.s_axi_awready && core_mon.s_axi_wready;
      end
      if (!up) fail("the readies did not rise after the power-on reset");
    endtask

    // an edge from the s of the reset it followed, numbered from 0 when that is not the latest reset
    function string edge_name(longint at, int at_reset);
      longint offset;
      string name;

      if (at_reset == 0) return $sformatf("edge %0d, before the first reset", at);
      offset = at - reset_edges[at_reset - 1];
      if (offset == 0) name = "s";
      else if (offset > 0) name = $sformatf("s + %0d", offset);
      else name = $sformatf("s - %0d", -offset);
      if (at_reset != resets) name = {name, $sformatf(" of reset %0d", at_reset - 1)};
      return name;
    endfunction

    function string mid_name(int in_mid);
      if (in_mid) return "s at a mid edge";
      return "s at a clk_axi edge";
    endfunction

    // Everything offered is taken and every response is in before the read-back starts.
    task quiesce(input string what);
      int n = 0;

      write_mode = WRITES_OFF;
      read_mode = READS_OFF;
      response_random = 1'b0;
      while (n < 2000 && (drive.bt_wr_valid || drive.bt_rd_req_valid || write_queue.size() != 0 ||
                          read_queue.size() != 0 || port_quiet < 16)) begin
        core_step();
        n++;
      end
      if (n == 2000)
        fail($sformatf("%s: the port did not come to rest (write valid %b, request valid %b, %0d beats and %0d %s",
                       what, drive.bt_wr_valid, drive.bt_rd_req_valid, write_queue.size(), read_queue.size(),
                       "requests waiting)"));
    endtask

    task write_beat(input logic [15:0] addr, input logic [63:0] data);
      write_queue.push_back({addr, data});
    endtask

    // every word written so far, read back through the port
    task read_back(input string what);
      int addrs[$];
      int n = 0;

      quiesce(what);
      responses.delete();
      foreach (expected[addr]) begin
        addrs.push_back(addr);
        read_queue.push_back(16'(addr));
      end
      while (n < 40 * addrs.size() + 200 && responses.size() < addrs.size()) begin
        core_step();
        n++;
      end
      if (responses.size() < addrs.size()) begin
        fail($sformatf("%s: %0d of %0d read-back requests got no response", what, addrs.size() - responses.size(),
                       addrs.size()));
        return;
      end
      foreach (addrs[i]) begin
        int addr = addrs[i];

        if (responses[i] !== expected[addr]) begin
          string source = "the beat";
          string kept = "";

          // Literal strings of unlike lengths are kept out of ?: here, because the simulator pads the shorter.
          if (addr[15:10] == 6'b000100 && !addr[0]) source = "the low half staged by the beat";
          if (earlier_known[addr] && responses[i] === earlier[addr]) kept = ", which is the word before it";
          if (by_program[addr])
            fail($sformatf("%s: 0x%04h reads 0x%016h, expected 0x%016h from the program's stores", what, addr,
                           responses[i], expected[addr]));
          else
            fail($sformatf("%s: 0x%04h reads 0x%016h, expected 0x%016h from %s taken at %s%s", what, addr,
                           responses[i], expected[addr], source, edge_name(taken_at[addr], taken_reset[addr]), kept));

          // The word as read is expected from now on, so that a loss is reported once.
          expect_word(addr, responses[i], clk_count, resets);
        end
      end
    endtask

    // rst_n for pulse cycles, first sampled low lead edges after the streams start, at the phase that in_mid asks for
    task stream_reset(input int lead, input int pulse, input int in_mid, input bit with_reads, input string what);
      longint planned_reset;

      // The edge after the next one starts the streams, and edges alternate between SoC and mid edges.
      if ((!axi_edge ^ lead[0]) != in_mid[0]) core_step();
      planned_reset = clk_count + 2 + lead;
      planned_fall = planned_reset + 2 + in_mid;
      write_mode = WRITES_STREAM;
      read_mode = with_reads ? READS_STREAM : READS_OFF;
      steps(lead + 1);
      drive.rst_n = 1'b0;
      steps(pulse);
      drive.rst_n = 1'b1;
      if (reset_at != planned_reset || reset_mid != in_mid)
        fail($sformatf("%s: rst_n was sampled low at edge %0d (mid %0d), not at %0d (mid %0d)", what, reset_at,
                       reset_mid, planned_reset, in_mid));
      while (clk_count <= fall_at + 1) core_step();
    endtask

    task prefill(input logic [15:0] first, input int count, input int stride);
      for (int i = 0; i < count; i++) write_beat(first + 16'(i * stride), {$urandom, $urandom});
    endtask

    // the router's case: a beat and a read of 0xF000 offered at every edge into the reset
    task run_directed(input int in_mid, input bit with_reads);
      int reached = 0;
      int tries = 0;

      for (int pulse = 1; pulse <= 6; pulse++) begin
        int pulse_reached = 0;

        for (int lead = 4; lead <= 11; lead++) begin
          string what = $sformatf("pulse %0d, %s, lead %0d", pulse, mid_name(in_mid), lead);

          prefill(16'h0000, 16, 1);
          quiesce(what);
          stream_next = 16'h0000;
          stream_stride = 1;
          stream_reset(lead, pulse, in_mid, with_reads, what);
          tries++;
          if (fall_write_seen) pulse_reached++;
          read_back(what);
        end
        if (pulse_reached == 0)
          fail($sformatf("pulse %0d, %s: no lead put a write beat at the readies' fall", pulse, mid_name(in_mid)));
        reached += pulse_reached;
      end
      $display("%s: %0d of %0d resets took a write beat at the readies' fall", test, reached, tries);
    endtask

    // a low instruction half taken at the readies' fall, and the high half of its bundle after the reset
    task run_staging(input int in_mid);
      int reached = 0;
      int tries = 0;

      for (int pulse = 1; pulse <= 6; pulse++) begin
        int pulse_reached = 0;

        for (int ahead = 0; ahead <= 2; ahead++)
          for (int lead = 4; lead <= 9; lead++) begin
            string what = $sformatf("pulse %0d, %s, lead %0d, low half %0d ahead", pulse, mid_name(in_mid), lead,
                                    ahead);

            write_beat(STAGED_BUNDLE, {$urandom, $urandom});
            write_beat(STAGED_BUNDLE + 1, {$urandom, $urandom});
            prefill(16'h0000, 16, 1);
            quiesce(what);
            stream_next = 16'h0000;
            stream_stride = 1;
            fall_word = {STAGED_BUNDLE, $urandom, $urandom};
            fall_word_ahead = ahead;
            fall_word_armed = 1'b1;
            stream_reset(lead, pulse, in_mid, 1'b1, what);
            fall_word_armed = 1'b0;
            tries++;
            if (fall_write_seen && fall_write_addr == STAGED_BUNDLE) pulse_reached++;
            quiesce(what);
            write_beat(STAGED_BUNDLE + 1, {$urandom, $urandom});
            read_back(what);
          end
        if (pulse_reached == 0)
          fail($sformatf("pulse %0d, %s: the low half was never taken at the readies' fall", pulse, mid_name(in_mid)));
        reached += pulse_reached;
      end
      $display("staging: %0d of %0d resets took the low half at the readies' fall", reached, tries);
    endtask

    // random traffic and random pulses, with every touched word read back after each reset
    task run_random(input int count);
      for (int i = 0; i <= 31; i++) write_pool.push_back(16'(i));
      for (int i = 0; i <= 3; i++) write_pool.push_back(16'h03FC + 16'(i));
      for (int i = 0; i <= 7; i++) write_pool.push_back(16'h1100 + 16'(i));
      for (int i = 0; i <= 3; i++) write_pool.push_back(16'h2000 + 16'(i));
      write_pool.push_back(16'h2100);
      write_pool.push_back(16'h2300);
      write_pool.push_back(UNMAPPED);
      read_pool = write_pool;
      read_pool.push_back(16'h0400);
      for (int i = 0; i < 6; i++) read_pool.push_back(UNMAPPED);

      for (int r = 0; r < count; r++) begin
        int pulse = $urandom_range(14, 1);
        string what;

        write_chance = $urandom_range(100, 20);
        read_chance = $urandom_range(100, 20);
        response_random = 1'($urandom);
        response_chance = $urandom_range(100, 20);
        write_mode = WRITES_RANDOM;
        read_mode = READS_RANDOM;
        steps($urandom_range(60, 8));
        drive.rst_n = 1'b0;
        steps(pulse);
        drive.rst_n = 1'b1;
        steps($urandom_range(12, 0));
        what = $sformatf("reset %0d, pulse %0d, %s", r, pulse, mid_name(reset_mid));
        read_back(what);
      end
      $display("random: %0d resets, %0d took a write beat at the readies' fall (%0d of them from a mid edge)",
               count, fall_writes, fall_writes_mid);
      if (fall_writes == 0) fail("no reset took a write beat at the readies' fall");
    endtask

    // AXI4-Lite write, AW and W together
    task axi_write(input logic [11:0] addr, input logic [31:0] data);
      bit address_taken = 1'b0;
      bit data_taken = 1'b0;
      bit answered = 1'b0;
      logic [1:0] resp = 2'bxx;

      drive.s_axi_awaddr = addr;
      drive.s_axi_wdata = data;
      drive.s_axi_wstrb = 4'hF;
      drive.s_axi_awvalid = 1'b1;
      drive.s_axi_wvalid = 1'b1;
      for (int n = 0; n < HANDSHAKE_LIMIT && !(address_taken && data_taken); n++) begin
        core_step();
        if (axi_edge && core_mon.s_axi_awvalid && core_mon.s_axi_awready) begin
          address_taken = 1'b1;
          drive.s_axi_awvalid = 1'b0;
        end
        if (axi_edge && core_mon.s_axi_wvalid && core_mon.s_axi_wready) begin
          data_taken = 1'b1;
          drive.s_axi_wvalid = 1'b0;
        end
      end
      drive.s_axi_bready = 1'b1;
      for (int n = 0; n < HANDSHAKE_LIMIT && !answered; n++) begin
        core_step();
        if (axi_edge && core_mon.s_axi_bvalid && core_mon.s_axi_bready) begin
          answered = 1'b1;
          resp = core_mon.s_axi_bresp;
        end
      end
      drive.s_axi_bready = 1'b0;
      drive.s_axi_awvalid = 1'b0;
      drive.s_axi_wvalid = 1'b0;
      if (!answered || resp !== 2'd0)
        fail($sformatf("AXI4-Lite write of 0x%03h: answered %b with %b", addr, answered, resp));
    endtask

    task load_bundle(input int address, input logic [31:0] slot0, input logic [31:0] slot1,
                     input logic [31:0] slot2, input logic [31:0] slot3);
      write_beat(16'h1000 + 16'(2 * address), {slot1, slot0});
      write_beat(16'h1001 + 16'(2 * address), {slot3, slot2});
    endtask

    function logic [31:0] op_movi(int rd, int imm);
      return {6'h0B, 5'(rd), 5'd0, 16'(imm)};
    endfunction

    function logic [31:0] op_sw(int rd, int ra, int imm);
      return {6'h05, 5'(rd), 5'(ra), 16'(imm)};
    endfunction

    function logic [31:0] op_bnz(int ra, int target);
      return {6'h12, 5'd0, 5'(ra), 16'(target)};
    endfunction

    // Every slot stores r2 to bank 0 in every bundle of the loop, so that the bank is taken by merged writes
    // while the stream's beats, all to bank 0 as well, wait behind the reads of 0xF000.
    task run_store(input int in_mid);
      int reached = 0;
      int tries = 0;

      load_bundle(STORE_ENTRY, op_movi(0, 0), op_movi(1, 1), op_movi(2, STORE_DATA), OP_NOP);
      load_bundle(STORE_ENTRY + 1, op_sw(2, 0, STORE_WORDS[0]), op_sw(2, 0, STORE_WORDS[1]),
                  op_sw(2, 0, STORE_WORDS[2]), op_sw(2, 0, STORE_WORDS[3]));
      load_bundle(STORE_ENTRY + 2, op_bnz(1, STORE_ENTRY + 1), op_sw(2, 0, STORE_WORDS[0]),
                  op_sw(2, 0, STORE_WORDS[1]), op_sw(2, 0, STORE_WORDS[2]));
      quiesce("program load");

      for (int pulse = 1; pulse <= 4; pulse++) begin
        int pulse_reached = 0;

        for (int lead = 4; lead <= 9; lead++) begin
          string what = $sformatf("store loop, pulse %0d, %s, lead %0d", pulse, mid_name(in_mid), lead);

          foreach (STORE_WORDS[i]) write_beat(16'(STORE_WORDS[i] / 2), {$urandom, $urandom});
          prefill(16'h0000, 16, 4);
          quiesce(what);
          axi_write(REG_ENTRY, STORE_ENTRY);
          axi_write(REG_CTRL, 32'h1);
          steps($urandom_range(32, 20));
          if (core_mon.done) fail($sformatf("%s: the store loop halted", what));
          stream_next = 16'h0000;
          stream_stride = 4;
          stream_reset(lead, pulse, in_mid, 1'b1, what);
          tries++;
          if (fall_write_seen) pulse_reached++;
          foreach (STORE_WORDS[i]) begin
            int addr = STORE_WORDS[i] / 2;

            expect_word(addr, {expected[addr][63:32], 32'(STORE_DATA)}, this_edge, resets, 1'b1);
          end
          read_back(what);
        end
        if (pulse_reached == 0)
          fail($sformatf("store loop, pulse %0d, %s: no lead put a write beat at the readies' fall", pulse,
                         mid_name(in_mid)));
        reached += pulse_reached;
      end
      $display("store: %0d of %0d resets took a write beat at the readies' fall", reached, tries);
    endtask

  endclass
