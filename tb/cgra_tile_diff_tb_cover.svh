// Cover points, read from the released tile's sequencer and memory ports

  // Offsets are counted from T(k), the cycle in which step k uses its context word: D for the top row and
  // execution for the array rows. Each row's macros read step k's word in T(k) - 1 of the released tile, so
  // a write in the cycle of that read hits T(k) - 1, and one in the unstalled cycle before it T(k) - 2.
  localparam int ROWS = ARRAY_ROWS + 1;

  typedef enum int {EV_ARR, EV_RETURN, EV_BRANCH, EV_LAST_PASS, EV_LOOP_EXIT, EV_KINDS} event_kind_t;
  localparam string EVENT_NAMES [EV_KINDS] = '{"ARR", "return", "branch", "last pass", "loop exit"};

  typedef struct {
    int row;
    logic [7:0] entry;
  } pending_write_t;

  // hits of T(k) - 1 ([0]) and T(k) - 2 ([1]) by row, each (program, row, k, offset) counted once
  int hit_count [ROWS][2];
  bit hit_seen [string];

  // hits where the step before uses the same entry, as in a loop of one step
  int repeat_hits [2];
  logic [7:0] last_read [ROWS];

  int conflict_writes = 0;
  int conflict_rereads = 0;
  int back_to_back = 0;
  int back_to_back_hits = 0;
  int near_event [EV_KINDS][5];
  int ctx_writes_busy = 0;
  int imem_writes_busy = 0;
  int starts = 0;
  int lost_starts = 0;
  int array_runs = 0;
  int core_resets = 0;
  int multiplies = 0;
  longint unsigned start_cycle = 0;

  int step_index [ROWS];
  pending_write_t pending[$];
  longint unsigned event_at [EV_KINDS];
  longint unsigned write_at [2];

  // Around an event, cycles are counted unstalled: a context write stalls the tile in the next cycle, so an
  // event one cycle after the write comes two cycles after it.
  longint unsigned unstalled = 0;
  longint unsigned event_unstalled [EV_KINDS];
  longint unsigned write_unstalled [2];

  // unstalled reads of a run, by cycle from the start
  typedef struct {
    int row;
    int entry;
    int cycle;
  } read_record_t;

  bit record_reads = 1'b0;
  read_record_t reads_seen[$];

  bit core_reset_before = 1'b0;
  bit hit_now = 1'b0;
  bit hit_before = 1'b0;

  wire ref_stall = u_ref.stall;
  wire ref_busy = u_ref.busy;
  wire ref_ctx_write = u_ref.bt_mem_req && u_ref.bt_mem_we && u_ref.bt_mem_sel && u_ref.bt_mem_addr[10:8] < PAIRS;
  wire ref_imem_write = u_ref.bt_mem_req && u_ref.bt_mem_we && !u_ref.bt_mem_sel;
  wire [2:0] ref_write_pair = u_ref.bt_mem_addr[10:8];
  wire [7:0] ref_write_entry = u_ref.bt_mem_addr[7:0];
  wire ref_step_moves = u_ref.u_seq.step_valid && !ref_stall;

  logic read_en [ROWS];
  logic [7:0] read_addr [ROWS];

  always_comb begin
    read_en[0] = u_ref.top_ctx_en;
    read_addr[0] = u_ref.top_ctx_addr;
    for (int r = 1; r < ROWS; r++) begin
      read_en[r] = u_ref.row_ctx_en[r-1];
      read_addr[r] = u_ref.row_ctx_addr[8*(r-1) +: 8];
    end
  end

  initial begin
    foreach (event_at[i]) event_at[i] = 0;
    foreach (write_at[i]) write_at[i] = 0;
    foreach (event_unstalled[i]) event_unstalled[i] = 0;
    foreach (write_unstalled[i]) write_unstalled[i] = 0;
    foreach (near_event[i, j]) near_event[i][j] = 0;
    foreach (hit_count[i, j]) hit_count[i][j] = 0;
    foreach (repeat_hits[i]) repeat_hits[i] = 0;
    foreach (step_index[i]) step_index[i] = 0;
  end

  function automatic void note_hit(int row, int offset, logic [7:0] entry);
    string key = $sformatf("%0d/%0d/%0d/%0d", program_entry, row, step_index[row], offset);

    hit_now = 1'b1;
    write_note = $sformatf("the last context write hit T(k)%0d of step %0d in row %0d", offset, step_index[row], row);
    if (!hit_seen.exists(key)) begin
      hit_seen[key] = 1'b1;
      hit_count[row][-offset - 1]++;
      if (step_index[row] > 0 && last_read[row] == entry) repeat_hits[-offset - 1]++;
    end
  endfunction

  always @(negedge clk) begin
    bit events [EV_KINDS];

    hit_now = 1'b0;
    if (u_ref.u_seq.do_arr) begin
      foreach (step_index[r]) step_index[r] = 0;
      pending.delete();
      array_runs++;
    end
    if (u_ref.u_seq.start_now) begin
      starts++;
      start_cycle = cycle;
    end
    if (u_ref.u_axi.start_lost) lost_starts++;
    if (u_ref.core_rst && !core_reset_before) core_resets++;
    core_reset_before = u_ref.core_rst;
    if (!ref_stall)
      multiplies += int'(u_ref.g_top[0].u_fu.e_mul) + int'(u_ref.g_top[1].u_fu.e_mul) +
                    int'(u_ref.g_top[2].u_fu.e_mul) + int'(u_ref.g_top[3].u_fu.e_mul);

    // T(k) - 2: the first unstalled cycle after the write reads the entry
    if (ref_busy && !ref_stall) begin
      foreach (pending[i])
        if (read_en[pending[i].row] && read_addr[pending[i].row] == pending[i].entry)
          note_hit(pending[i].row, -2, pending[i].entry);
      pending.delete();
    end

    events[EV_ARR] = u_ref.u_seq.do_arr;
    events[EV_RETURN] = u_ref.u_seq.return_now;
    events[EV_BRANCH] = u_ref.u_seq.do_branch;
    events[EV_LAST_PASS] = ref_step_moves && u_ref.u_seq.loop_back && u_ref.u_seq.passes == 16'd1;
    events[EV_LOOP_EXIT] = ref_step_moves && u_ref.u_seq.step_addr == u_ref.u_seq.lend &&
                           u_ref.u_seq.passes == 16'd0;
    foreach (events[i])
      if (events[i]) begin
        event_at[i] = cycle;
        event_unstalled[i] = unstalled;
      end

    if (ref_ctx_write && ref_busy) begin
      automatic int row = int'(ref_write_pair) / 2;

      ctx_writes_busy++;
      write_note = $sformatf("the last context write, to row %0d entry %0d in cycle %0d, hit no step", row,
                             ref_write_entry, cycle);
      if (!ref_stall) begin
        if (read_en[row] && read_addr[row] == ref_write_entry) note_hit(row, -1, ref_write_entry);
        pending.push_back('{row, ref_write_entry});
      end else if (u_ref.conflict) begin
        conflict_writes++;
        if (read_en[row] && read_addr[row] == ref_write_entry) conflict_rereads++;
      end
      if (write_at[0] == cycle - 1) begin
        back_to_back++;
        if (hit_now || hit_before) back_to_back_hits++;
      end

      // the write in the cycle of an event or after it
      for (int k = 0; k < EV_KINDS; k++)
        if (event_at[k] != 0 && unstalled - event_unstalled[k] <= 2)
          near_event[k][2 + int'(unstalled - event_unstalled[k])]++;
      write_at[1] = write_at[0];
      write_at[0] = cycle;
      write_unstalled[1] = write_unstalled[0];
      write_unstalled[0] = unstalled;
    end

    // the write before an event
    for (int k = 0; k < EV_KINDS; k++)
      if (events[k])
        for (int w = 0; w < 2; w++)
          if (write_at[w] != 0 && write_at[w] < cycle && unstalled - write_unstalled[w] <= 2)
            near_event[k][2 - int'(unstalled - write_unstalled[w])]++;

    if (ref_imem_write && ref_busy) imem_writes_busy++;
    if (ref_busy && !ref_stall) begin
      unstalled++;
      foreach (read_en[r])
        if (read_en[r]) begin
          last_read[r] = read_addr[r];
          if (record_reads) reads_seen.push_back('{r, int'(read_addr[r]), int'(cycle - start_cycle)});
          step_index[r]++;
        end
    end
    hit_before = hit_now;
  end

  function automatic void require(bit condition, string what);
    if (!condition) fail({"cover point never hit: ", what});
  endfunction

  function automatic void check_cover(string name);
    for (int r = 0; r < ROWS; r++)
      $display("COVER row %0d: T(k)-1 at %0d steps, T(k)-2 at %0d steps", r, hit_count[r][0], hit_count[r][1]);
    $display("COVER hits with the step before on the same entry: T(k)-1 %0d, T(k)-2 %0d", repeat_hits[0],
             repeat_hits[1]);
    $display("COVER context writes while busy %0d, during a bank-conflict stall %0d (%0d to the entry being read)",
             ctx_writes_busy, conflict_writes, conflict_rereads);
    $display("COVER writes in consecutive cycles %0d (%0d of them at T(k)-1 or T(k)-2)", back_to_back,
             back_to_back_hits);
    for (int k = 0; k < EV_KINDS; k++)
      $display("COVER writes at -2..+2 around %s: %0d %0d %0d %0d %0d", EVENT_NAMES[k], near_event[k][0],
               near_event[k][1], near_event[k][2], near_event[k][3], near_event[k][4]);
    $display("COVER array runs %0d, starts %0d, lost starts %0d, core resets %0d, instruction writes while busy %0d",
             array_runs, starts, lost_starts, core_resets, imem_writes_busy);
    $display("COVER multiplies %0d", multiplies);

    case (name)
      "sweep": begin
        int offset = 0;
        int row = -1;

        void'($value$plusargs("offset=%d", offset));
        void'($value$plusargs("row=%d", row));
        for (int r = 0; r < ROWS; r++)
          if (row < 0 || r == row) begin
            if (offset != 2) require(hit_count[r][0] > 0, $sformatf("row %0d, T(k)-1", r));
            if (offset != 1) require(hit_count[r][1] > 0, $sformatf("row %0d, T(k)-2", r));
          end
        if (offset != 2 && row < 0) require(repeat_hits[0] > 0, "T(k)-1 with the step before on the same entry");
        if (offset != 1 && row < 0) require(repeat_hits[1] > 0, "T(k)-2 with the step before on the same entry");
        if (offset == 0 && row < 0) begin
          require(conflict_writes > 0, "context write during a bank-conflict stall");
          require(conflict_rereads > 0, "context write during a bank-conflict stall to the entry being read");
        end
      end
      "modes": begin
        for (int k = 0; k < EV_KINDS; k++)
          for (int d = 0; d < 5; d++)
            require(near_event[k][d] > 0, $sformatf("context write at %0d around %s", d - 2, EVENT_NAMES[k]));
        require(back_to_back_hits > 0, "context writes in consecutive cycles at T(k)-1 or T(k)-2");
        for (int r = 0; r < ROWS; r++) begin
          require(hit_count[r][0] > 0, $sformatf("row %0d, T(k)-1", r));
          require(hit_count[r][1] > 0, $sformatf("row %0d, T(k)-2", r));
        end
      end
      "mul": require(multiplies >= 2 * 1024, "1024 multiplies a pass");
      "random": begin
        require(ctx_writes_busy > 0, "context write while busy");
        require(imem_writes_busy > 0, "instruction write while busy");
        require(array_runs > 0, "array run");
        require(lost_starts > 0, "START while busy");
        require(core_resets > 1, "core reset after the power-on reset");
        require(multiplies > 0, "multiply");
      end
      default: ;
    endcase
  endfunction
