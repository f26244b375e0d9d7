// Test cases from tests/cases

  localparam int CASE_WORDS = 8192;
  localparam logic [15:0] END_MARK = 16'hFFFF;

  typedef struct {
    logic [15:0] addr;
    logic [63:0] data;
  } beat_t;

  string case_name;
  beat_t case_load[$];
  beat_t case_check[$];
  beat_t case_late[$];
  logic [31:0] case_info [0:5];

  longint unsigned case_started_at = 0;
  logic [31:0] case_cycles = '0;
  logic [31:0] case_ops = '0;
  logic [31:0] case_stalls = '0;
  bit case_saw_array = 1'b0;

  // IRQ_EN as written, and the LOST and IRQ that lost starts have set since their last clear
  bit irq_enabled = 1'b0;
  bit lost_irq_enabled = 1'b0;
  bit lost_expected = 1'b0;
  bit lost_irq_expected = 1'b0;

  // $readmemh targets
  logic [79:0] mem_words [0:CASE_WORDS-1];
  logic [31:0] info_words [0:15];

  // words the current case loads or checks
  bit case_uses [0:65535];

  class case_runner extends block_transfer_master;

    task set_irq_en(input logic [31:0] value);
      write_reg(REG_IRQ_EN, value);
      irq_enabled = value[0];
      lost_irq_enabled = LOST_BUILT && value[1];
    endtask

    task expect_irq_en();
      expect_reg(REG_IRQ_EN, {30'd0, lost_irq_enabled, irq_enabled}, IRQ_EN_BITS);
    endtask

    // A START written while the bench knows the tile to be busy. The older revisions ignore it.
    task start_while_busy();
      write_reg(REG_CTRL, 32'h1);
      note_lost_start();
    endtask

    function void note_lost_start();
      lost_expected = LOST_BUILT;
      lost_irq_expected |= lost_irq_enabled;
    endfunction

    // STATUS with LOST and the IRQ of lost starts taken from the mirror
    task expect_status(input logic [31:0] value);
      logic [31:0] expected = value;

      expected[LOST] = lost_expected;
      expected[IRQ] = value[IRQ] || lost_irq_expected;
      expect_reg(REG_STATUS, expected, STATUS_BITS);
    endtask

    task write_status(input logic [31:0] value, input logic [3:0] strb = 4'hF);
      write_reg(REG_STATUS, value, strb);
      if (strb[0] && value[IRQ]) lost_irq_expected = 1'b0;
      if (strb[0] && value[LOST]) lost_expected = 1'b0;
    endtask

    task read_beats(input string path, ref beat_t beats[$]);
      int fd;

      beats.delete();
      fd = $fopen(path, "r");
      if (fd == 0) begin
        fail({"cannot open ", path});
        return;
      end
      $fclose(fd);

      foreach (mem_words[i]) mem_words[i] = '0;
      $readmemh(path, mem_words);
      foreach (mem_words[i]) begin
        if (mem_words[i][79:64] == END_MARK) return;
        beats.push_back('{mem_words[i][79:64], mem_words[i][63:0]});
      end
      fail({path, " has no end mark"});
    endtask

    task case_read(input string name);
      string folder = {case_root, "/", name};
      int fd;

      case_name = name;
      read_beats({folder, "/load.mem"}, case_load);
      read_beats({folder, "/check.mem"}, case_check);

      // late beats are optional
      case_late.delete();
      fd = $fopen({folder, "/late.mem"}, "r");
      if (fd != 0) begin
        $fclose(fd);
        read_beats({folder, "/late.mem"}, case_late);
      end

      fd = $fopen({folder, "/info.mem"}, "r");
      if (fd == 0) begin
        fail({"cannot open ", folder, "/info.mem"});
        return;
      end
      $fclose(fd);
      foreach (info_words[i]) info_words[i] = 'x;
      $readmemh({folder, "/info.mem"}, info_words);
      foreach (case_info[i]) case_info[i] = info_words[i];
      if ($isunknown({case_info[0], case_info[1], case_info[2], case_info[3], case_info[4], case_info[5]}))
        fail({folder, "/info.mem has fewer than six words"});
      if (case_load.size() == 0 || case_check.size() == 0)
        fail({"case ", name, " loads or checks nothing"});
    endtask

    task case_send();
      bit ok;

      foreach (case_load[i]) bt_write(case_load[i].addr, case_load[i].data, ok);
    endtask

    task case_start();
      write_reg(REG_ENTRY, case_info[0]);
      expect_reg(REG_ENTRY, case_info[0], 32'h1FF);
      case_started_at = clk_count;
      write_reg(REG_CTRL, 32'h1);
    endtask

    // Poll STATUS until DONE. The limit applies to the rise of done, and the poll gets some slack on top.
    task wait_done(input longint unsigned limit, input string what);
      logic [31:0] status;

      case_saw_array = 1'b0;
      do begin
        read_reg(REG_STATUS, status);
        if (status[ARRAY]) case_saw_array = 1'b1;
        if (clk_count - case_started_at > limit + 2000) begin
          fail($sformatf("%s: no DONE within %0d cycles", what, limit));
          return;
        end
      end while (!status[DONE]);

      if (done_rose_at < case_started_at || done_rose_at - case_started_at > limit)
        fail($sformatf("%s: done rose %0d cycles after START, limit %0d", what, done_rose_at - case_started_at, limit));
      if (status[BUSY] || status[ARRAY])
        fail($sformatf("%s: STATUS 0x%08h shows DONE while the tile is still busy", what, status));
      if (status[IRQ] !== (irq_enabled || lost_irq_expected))
        fail($sformatf("%s: STATUS.IRQ is %0d with IRQ_EN %0d and %0d from lost starts", what, status[IRQ],
                       irq_enabled, lost_irq_expected));
      if (status[LOST] !== lost_expected)
        fail($sformatf("%s: STATUS.LOST is %0d, expected %0d", what, status[LOST], lost_expected));
      if (core_mon.done !== 1'b1 || core_mon.irq !== (irq_enabled || lost_irq_expected))
        fail($sformatf("%s: done %b and irq %b after HALT", what, core_mon.done, core_mon.irq));
    endtask

    task case_counters();
      read_reg(REG_CYCLES, case_cycles);
      read_reg(REG_OPS, case_ops);
      read_reg(REG_STALLS, case_stalls);
    endtask

    task case_compare_counters();
      if (!case_info[4][0]) return;
      if (case_cycles !== case_info[1] || case_ops !== case_info[2] || case_stalls !== case_info[3])
        fail($sformatf("case %s: CYCLES %0d OPS %0d STALLS %0d, expected %0d %0d %0d", case_name, case_cycles, case_ops,
                       case_stalls, case_info[1], case_info[2], case_info[3]));
    endtask

    // A stall only moves later events, so operations and the cycles that were not stalled keep their counts.
    task case_compare_unstalled();
      if (!case_info[4][0]) return;
      if (case_ops !== case_info[2] || case_cycles - case_stalls !== case_info[1] - case_info[3])
        fail($sformatf("case %s: OPS %0d and unstalled cycles %0d, expected %0d and %0d", case_name, case_ops,
                       case_cycles - case_stalls, case_info[2], case_info[1] - case_info[3]));
    endtask

    task case_check_memory();
      logic [15:0] addrs[$];
      logic [63:0] expected[$];

      foreach (case_check[i]) begin
        addrs.push_back(case_check[i].addr);
        expected.push_back(case_check[i].data);
      end
      bt_expect_all(addrs, expected, {"case ", case_name});
    endtask

    task case_clear();
      write_status((32'h1 << DONE) | (32'h1 << IRQ) | (32'h1 << LOST));
      expect_status(32'h0);
      if (core_mon.done !== 1'b0 || core_mon.irq !== 1'b0)
        fail($sformatf("case %s: done %b and irq %b after clearing STATUS", case_name, core_mon.done,
                       core_mon.irq));
    endtask

    task run_case(input string name, input bit exact_counters = 1'b1);
      case_read(name);
      case_send();
      axi_sync();
      case_start();
      wait_done(case_info[5], {"case ", name});
      case_counters();
      if (exact_counters)
        case_compare_counters();
      else
        case_compare_unstalled();
      case_check_memory();
      axi_sync();
      case_clear();
    endtask

    function real ops_per_cycle();
      return case_cycles == 0 ? 0.0 : real'(case_ops) / real'(case_cycles);
    endfunction

    task case_mark_used();
      foreach (case_uses[i]) case_uses[i] = 1'b0;
      foreach (case_load[i]) case_uses[case_load[i].addr] = 1'b1;
      foreach (case_check[i]) case_uses[case_check[i].addr] = 1'b1;
    endtask

    // Scratchpad words the case leaves alone, taken evenly from the four banks and from the top rows down.
    task spare_words(input int count, ref logic [15:0] spare[$]);
      spare.delete();
      case_mark_used();
      for (int row = 255; row >= 0 && spare.size() < count; row--) begin
        for (int bank = 0; bank < 4 && spare.size() < count; bank++) begin
          logic [15:0] word = 16'(row * 4 + bank);

          if (!case_uses[word]) spare.push_back(word);
        end
      end
      if (spare.size() < count)
        fail($sformatf("case %s leaves fewer than %0d scratchpad words free", case_name, count));
    endtask

  endclass
