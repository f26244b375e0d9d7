// Block-transfer master on the core clock

  int bt_gap_max = 0;
  ready_mode_t bt_rsp_mode = READY_ALWAYS;
  bit rsp_level = 1'b0;
  int rsp_left = 0;

  // set while the bench holds rst_n, so that every transfer in flight is given up
  bit bt_abort = 1'b0;

  realtime bt_wr_taken_at = 0.0;
  realtime bt_req_taken_at = 0.0;

  // Read requests get tags in the order they are accepted, and responses take them in the same order.
  int unsigned bt_tag_next = 0;
  int unsigned bt_tag_answered = 0;
  logic [63:0] bt_answers [int unsigned];

  // response channel
  bit rsp_held = 1'b0;
  logic [63:0] rsp_held_data = '0;

  always @(core_mon) begin
    if (controls_armed && core_mon.bt_rd_rsp_valid && core_mon.bt_rd_rsp_ready) begin
      if (bt_tag_answered != bt_tag_next) begin
        bt_answers[bt_tag_answered] = core_mon.bt_rd_rsp_data;
        bt_tag_answered++;
      end else if (!bt_abort) begin
        fail("a block-transfer read response came with no request outstanding");
      end
    end

    // A response may be dropped until the core reset has let go, which takes up to two SoC clock periods.
    if (controls_armed && rsp_held && rst_high_edges > 8 &&
        !(core_mon.bt_rd_rsp_valid && core_mon.bt_rd_rsp_data === rsp_held_data))
      fail("block-transfer response valid or data changed while bt_rd_rsp_ready was low");
    rsp_held = core_mon.bt_rd_rsp_valid && !core_mon.bt_rd_rsp_ready;
    rsp_held_data = core_mon.bt_rd_rsp_data;

    drive.bt_rd_rsp_ready = ready_pattern(bt_rsp_mode, rsp_level, rsp_left);
  end

  class block_transfer_master extends axi_master;

    task bt_write(input logic [15:0] addr, input logic [63:0] data, output bit ok);
      repeat ($urandom_range(bt_gap_max, 0)) core_step();
      drive.bt_wr_addr = addr;
      drive.bt_wr_data = data;
      drive.bt_wr_valid = 1'b1;
      ok = 1'b0;
      for (int n = 0; n < HANDSHAKE_LIMIT && !ok && !bt_abort; n++) begin
        core_step();
        ok = core_mon.bt_wr_valid && core_mon.bt_wr_ready;
      end
      if (ok) bt_wr_taken_at = $realtime;
      drive.bt_wr_valid = 1'b0;
      drive.bt_wr_addr = 16'($urandom);
      drive.bt_wr_data = {$urandom, $urandom};
      if (!ok && !bt_abort) fail($sformatf("block-transfer write of 0x%04h was never accepted", addr));
    endtask

    task bt_request(input logic [15:0] addr, output int unsigned tag, output bit ok);
      repeat ($urandom_range(bt_gap_max, 0)) core_step();
      drive.bt_rd_req_addr = addr;
      drive.bt_rd_req_valid = 1'b1;
      ok = 1'b0;
      for (int n = 0; n < HANDSHAKE_LIMIT && !ok && !bt_abort; n++) begin
        core_step();
        ok = core_mon.bt_rd_req_valid && core_mon.bt_rd_req_ready;
      end
      tag = bt_tag_next;
      if (ok) begin
        bt_req_taken_at = $realtime;
        bt_tag_next++;
      end
      drive.bt_rd_req_valid = 1'b0;
      drive.bt_rd_req_addr = 16'($urandom);
      if (!ok && !bt_abort) fail($sformatf("block-transfer read request of 0x%04h was never accepted", addr));
    endtask

    task bt_answer(input int unsigned tag, output logic [63:0] data, output bit ok);
      ok = 1'b0;
      data = 'x;
      for (int n = 0; n < HANDSHAKE_LIMIT && !ok && !bt_abort; n++) begin
        ok = bt_answers.exists(tag);
        if (!ok) core_step();
      end
      if (ok) begin
        data = bt_answers[tag];
        bt_answers.delete(tag);
      end else if (!bt_abort) begin
        fail("a block-transfer read got no response");
      end
    endtask

    task bt_read(input logic [15:0] addr, output logic [63:0] data, output bit ok);
      int unsigned tag;

      data = 'x;
      bt_request(addr, tag, ok);
      if (ok) bt_answer(tag, data, ok);
    endtask

    task bt_write_ok(input logic [15:0] addr, input logic [63:0] data);
      bit ok;

      bt_write(addr, data, ok);
    endtask

    task bt_expect(input logic [15:0] addr, input logic [63:0] expected, input string what);
      logic [63:0] data;
      bit ok;

      bt_read(addr, data, ok);
      if (ok && data !== expected)
        fail($sformatf("%s: block-transfer read of 0x%04h returned 0x%016h, expected 0x%016h", what, addr, data,
                       expected));
    endtask

    // Requests go out back to back while a second thread takes the responses, so the port sees up to four
    // reads outstanding.
    task bt_expect_all(input logic [15:0] addrs[$], input logic [63:0] expected[$], input string what);
      int unsigned first = bt_tag_next;

      fork
        begin
          int unsigned tag;
          bit ok;

          foreach (addrs[i]) bt_request(addrs[i], tag, ok);
        end
        begin
          logic [63:0] data;
          bit ok;

          foreach (addrs[i]) begin
            bt_answer(first + i, data, ok);
            if (ok && data !== expected[i])
              fail($sformatf("%s: block-transfer read of 0x%04h returned 0x%016h, expected 0x%016h", what, addrs[i],
                             data, expected[i]));
          end
        end
      join
    endtask

    // Responses owed when rst_n was asserted are dropped with the port's state.
    task bt_forget();
      bt_tag_answered = bt_tag_next;
      bt_answers.delete();
    endtask

  endclass
