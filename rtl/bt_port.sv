// Block-transfer port. The write and read-request channels each keep a registered
// ready and a two-entry buffer, and the port performs one beat per cycle from the two
// heads in the order of acceptance, on a scratchpad bank or on the instruction or
// context memories. Read data of every kind come back two cycles after the beat and
// wait in a three-entry queue behind the response registers. In a core reset the
// port drops its reads and still performs every write that it has taken.

module bt_port (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         core_rdy_n,
  input  logic         bt_wr_valid,
  output logic         bt_wr_ready,
  input  logic [15:0]  bt_wr_addr,
  input  logic [63:0]  bt_wr_data,
  input  logic         bt_rd_req_valid,
  output logic         bt_rd_req_ready,
  input  logic [15:0]  bt_rd_req_addr,
  output logic         bt_rd_rsp_valid,
  input  logic         bt_rd_rsp_ready,
  output logic [63:0]  bt_rd_rsp_data,
  output logic         bt_bank_req,
  output logic         bt_bank_we,
  output logic [9:0]   bt_bank_addr,
  output logic [63:0]  bt_bank_wdata,
  input  logic         bt_bank_gnt,
  input  logic         bt_bank_rvalid,
  input  logic [63:0]  bt_bank_rdata,
  output logic         bt_mem_req,
  output logic         bt_mem_we,
  output logic         bt_mem_sel,
  output logic [10:0]  bt_mem_addr,
  output logic [127:0] bt_mem_wdata,
  input  logic [63:0]  bt_mem_rdata
);

  logic         wr_valid_in;
  logic [15:0]  wr_addr_in;
  logic [63:0]  wr_data_in;
  logic         wr_ready;
  logic         wr_ready_last;
  logic         wr_arrived;
  logic [1:0]   wr_count;
  logic [1:0]   wr_count_next;
  logic [81:0]  wr_entry_in;
  logic [81:0]  wr_slot0;
  logic [81:0]  wr_slot1;
  logic         wr_head_valid;
  logic [81:0]  wr_head;
  logic [1:0]   wr_head_tag;
  logic [15:0]  wr_head_addr;
  logic [63:0]  wr_head_data;
  logic [1:0]   rst_age;
  logic         wr_clear;

  // The rdp_ registers are placed by name near the read channel's pins.
  logic         rdp_req_valid;
  logic [15:0]  rdp_req_addr;
  logic         rdp_req_ready;
  logic         rdp_req_ready_last;
  logic         rdp_rsp_valid;
  logic [63:0]  rdp_rsp_data;

  logic         rd_arrived;
  logic [1:0]   rd_count;
  logic [1:0]   rd_count_next;
  logic [15:0]  rd_slot0;
  logic [15:0]  rd_slot1;
  logic         rd_head_valid;
  logic [15:0]  rd_head;

  logic [1:0]   rd_accepted;
  logic [1:0]   rd_performed;

  logic         wr_turn;
  logic         rd_turn;
  logic         beat;
  logic [15:0]  beat_addr;
  logic         to_bank;
  logic         to_imem;
  logic         to_ctx;
  logic         stage_only;
  logic         beat_done;
  logic         wr_take;
  logic         rd_take;
  logic [63:0]  staging;

  logic         read_sent;
  logic         read_mem;
  logic         read_back;
  logic [63:0]  mem_data;
  logic [63:0]  back_data;

  logic         rsp_load;
  logic         rsp_delivered;
  logic [63:0]  queue [3];
  logic [63:0]  queue_out;
  logic [1:0]   queue_count;
  logic [1:0]   queue_head;
  logic [1:0]   queue_tail;
  logic         queue_pop;
  logic         queue_push;
  logic [2:0]   outstanding;
  logic [2:0]   outstanding_next;

  // Write channel
  always_ff @(posedge clk) begin
    wr_valid_in <= bt_wr_valid;
    wr_addr_in <= bt_wr_addr;
    wr_data_in <= bt_wr_data;
    wr_ready_last <= wr_ready;
  end

  // Entries are {reads accepted before, address, data}.
  assign wr_entry_in = {rd_accepted, wr_addr_in, wr_data_in};
  assign wr_arrived = wr_valid_in && wr_ready_last;
  assign wr_count_next = wr_count + 2'(wr_arrived) - 2'(wr_take);
  assign wr_head_valid = wr_count != 2'd0 || wr_arrived;
  assign wr_head = wr_count != 2'd0 ? wr_slot0 : wr_entry_in;
  assign wr_head_tag = wr_head[81:80];
  assign wr_head_addr = wr_head[79:64];
  assign wr_head_data = wr_head[63:0];

  // The buffer drains in the first cycles of a core reset, and the count is cleared
  // only in its third cycle, so that it is known after power-up. By then the two
  // entries have gone, since a merged store holds a bank only in the first.
  always_ff @(posedge clk) begin
    rst_age <= {rst_age[0] && core_rst, core_rst};
  end

  assign wr_clear = core_rst && rst_age[1];

  always_ff @(posedge clk) begin
    if (wr_clear)
      wr_count <= 2'd0;
    else
      wr_count <= wr_count_next;
    wr_ready <= !core_rdy_n && (wr_count_next == 2'd0 || (wr_count_next == 2'd1 && !wr_ready));
  end

  always_ff @(posedge clk) begin
    if (wr_take)
      wr_slot0 <= wr_count == 2'd2 ? wr_slot1 : wr_entry_in;
    else if (wr_count == 2'd0)
      wr_slot0 <= wr_entry_in;
    if (wr_take || wr_count != 2'd2)
      wr_slot1 <= wr_entry_in;

    // The reads that the entries wait for are dropped in reset.
    if (core_rst) begin
      wr_slot0[81:80] <= 2'd0;
      wr_slot1[81:80] <= 2'd0;
    end
  end

  // Read-request channel
  always_ff @(posedge clk) begin
    rdp_req_valid <= bt_rd_req_valid;
    rdp_req_addr <= bt_rd_req_addr;
    rdp_req_ready_last <= rdp_req_ready;
  end

  assign rd_arrived = rdp_req_valid && rdp_req_ready_last;
  assign rd_count_next = rd_count + 2'(rd_arrived) - 2'(rd_take);
  assign rd_head_valid = rd_count != 2'd0 || rd_arrived;
  assign rd_head = rd_count != 2'd0 ? rd_slot0 : rdp_req_addr;

  // at most four reads unanswered
  always_ff @(posedge clk) begin
    if (core_rst)
      rd_count <= 2'd0;
    else
      rd_count <= rd_count_next;
    rdp_req_ready <= !core_rdy_n
                     && (rd_count_next == 2'd0 || (rd_count_next == 2'd1 && !rdp_req_ready))
                     && outstanding_next + 3'(rdp_req_ready) <= 3'd3;
  end

  always_ff @(posedge clk) begin
    if (rd_take)
      rd_slot0 <= rd_count == 2'd2 ? rd_slot1 : rdp_req_addr;
    else if (rd_count == 2'd0)
      rd_slot0 <= rdp_req_addr;
    if (rd_take || rd_count != 2'd2)
      rd_slot1 <= rdp_req_addr;
  end

  // Order of acceptance
  always_ff @(posedge clk) begin
    if (core_rst) begin
      rd_accepted <= 2'd0;
      rd_performed <= 2'd0;
    end else begin
      rd_accepted <= rd_accepted + 2'(rd_arrived);
      rd_performed <= rd_performed + 2'(rd_take);
    end
  end

  // The write head goes once every read accepted before it has been performed,
  // and the read head goes otherwise, so a read waits for every older write. In
  // reset only writes go.
  assign wr_turn = wr_head_valid && (core_rst || wr_head_tag == rd_performed);
  assign rd_turn = !core_rst && rd_head_valid && !wr_turn;

  // Beat
  assign beat = wr_turn || rd_turn;
  assign beat_addr = wr_turn ? wr_head_addr : rd_head;
  assign to_bank = beat_addr[15:10] == 6'b000000;
  assign to_imem = beat_addr[15:10] == 6'b000100;
  assign to_ctx = beat_addr[15:11] == 5'b00100;

  // A low instruction half only fills the staging register, because the
  // instruction macros have no write mask.
  assign stage_only = wr_turn && to_imem && !beat_addr[0];
  assign beat_done = beat && (!to_bank || bt_bank_gnt);
  assign wr_take = wr_turn && beat_done;
  assign rd_take = rd_turn && beat_done;

  always_ff @(posedge clk) begin
    if (stage_only)
      staging <= wr_head_data;
  end

  assign bt_bank_req = beat && to_bank;
  assign bt_bank_we = wr_turn;
  assign bt_bank_addr = beat_addr[9:0];
  assign bt_bank_wdata = wr_head_data;

  assign bt_mem_req = beat && (to_ctx || to_imem) && !stage_only;
  assign bt_mem_we = wr_turn;
  assign bt_mem_sel = to_ctx;
  assign bt_mem_addr = beat_addr[10:0];
  assign bt_mem_wdata = {wr_head_data, to_ctx ? wr_head_data : staging};

  // Read data, two cycles after the beat
  always_ff @(posedge clk) begin
    if (core_rst) begin
      read_sent <= 1'b0;
      read_back <= 1'b0;
    end else begin
      read_sent <= rd_take;
      read_back <= read_sent;
    end
    read_mem <= rd_take && (to_ctx || to_imem);
    mem_data <= read_mem ? bt_mem_rdata : 64'd0;
  end

  // Unmapped reads come back as the zero left in mem_data.
  assign back_data = bt_bank_rvalid ? bt_bank_rdata : mem_data;

  // Response queue and registers
  // The head never reaches 3, and the mux says so, so that no read lies past the
  // end of the queue.
  assign queue_out = queue_head[1] ? queue[2] : queue_head[0] ? queue[1] : queue[0];

  assign rsp_load = !rdp_rsp_valid || bt_rd_rsp_ready;
  assign rsp_delivered = rdp_rsp_valid && bt_rd_rsp_ready;
  assign queue_pop = rsp_load && queue_count != 2'd0;
  assign queue_push = read_back && !(rsp_load && queue_count == 2'd0);

  always_ff @(posedge clk) begin
    if (core_rst)
      rdp_rsp_valid <= 1'b0;
    else if (rsp_load)
      rdp_rsp_valid <= queue_count != 2'd0 || read_back;
    if (rsp_load)
      rdp_rsp_data <= queue_count != 2'd0 ? queue_out : back_data;
  end

  // The entry is written on every return, so that only the pointers depend on
  // bt_rd_rsp_ready.
  always_ff @(posedge clk) begin
    if (read_back)
      queue[queue_tail] <= back_data;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      queue_count <= 2'd0;
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
    end else begin
      queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop);
      if (queue_pop)
        queue_head <= queue_head == 2'd2 ? 2'd0 : queue_head + 2'd1;
      if (queue_push)
        queue_tail <= queue_tail == 2'd2 ? 2'd0 : queue_tail + 2'd1;
    end
  end

  assign outstanding_next = outstanding + 3'(rd_arrived) - 3'(rsp_delivered);

  always_ff @(posedge clk) begin
    if (core_rst)
      outstanding <= 3'd0;
    else
      outstanding <= outstanding_next;
  end

  assign bt_wr_ready = wr_ready;
  assign bt_rd_req_ready = rdp_req_ready;
  assign bt_rd_rsp_valid = rdp_rsp_valid;
  assign bt_rd_rsp_data = rdp_rsp_data;

endmodule
