`timescale 1ns/1ps

module vcatrx_model_tb;
  import vcatrx_tb_pkg::*;

  group_stream stream;
  line_stimulus stimulus;
  member_model members[MEMBERS];
  hdlc_model decoder;
  scoreboard board;

  task automatic run_model();
    bit [127:0] data;
    bit [15:0] spe;
    bit [15:0] j1;
    bit [3:0] c1;
    int sq_member[int];
    longint start;
    longint column;
    longint group_index;
    int frames_wanted = 9;
    int errors = 0;

    stream = new(7);
    stream.fcs_error_permille = 50;
    stream.abort_permille = 50;
    stream.runt_permille = 50;
    stream.empty_permille = 50;
    stream.oversize_permille = 20;
    stream.dense_escapes = 1;
    stream.model.max_frame = 200;
    stimulus = new(stream);
    stimulus.mfi0 = 4093;
    stimulus.g_shift = 1700;
    stimulus.phase_shift = '{0, 2431, 5003, 7777};
    for (int m = 0; m < MEMBERS; m++) begin
      stimulus.set_sq(m, (m * 37 + 11) % 64);
      stimulus.set_delay(m, (m * 389) % (DELAY_48US + 1));
      members[m] = new();
    end
    stimulus.set_delay(5, 0);
    stimulus.set_delay(6, DELAY_48US);

    repeat (frames_wanted * LINE_CYCLES_PER_FRAME) begin
      stimulus.step(data, spe, j1, c1);
      for (int lane = 0; lane < 16; lane++) begin
        int n = lane / 4;
        int p = floor_mod(stimulus.cycle - 1 + stimulus.phase_shift[n], LINE_CYCLES_PER_FRAME) % 4;
        int m = 16 * n + 4 * p + lane % 4;
        members[m].push(data[8 * lane +: 8], spe[lane], j1[lane]);
      end
    end

    start = 0;
    for (int m = 0; m < MEMBERS; m++) begin
      longint first = -1;
      if (!members[m].locked) begin
        $display("BENCH FAIL member %0d did not lock from its h4 bytes", m);
        errors++;
        continue;
      end
      if (members[m].sq != stimulus.sq[m]) begin
        $display("BENCH FAIL member %0d learned sq %0d, sent %0d", m, members[m].sq, stimulus.sq[m]);
        errors++;
      end
      sq_member[members[m].sq] = m;
      foreach (members[m].store[p]) begin
        first = p;
        break;
      end
      if (first > start) start = first;
    end
    if (errors != 0 || sq_member.size() != MEMBERS) begin
      $display("BENCH FAIL the model did not acquire the group");
      return;
    end

    decoder = new();
    decoder.max_frame = 200;
    board = new(stream.model);
    board.max_frame = 200;
    column = (start + 3) / 4 * 4;
    group_index = 0;
    forever begin
      longint position = (column + group_index / 64) % POSITION_MODULUS;
      int m = sq_member[group_index % 64];
      if (!members[m].store.exists(position)) break;
      decoder.push(members[m].store[position], group_index);
      group_index++;
    end
    foreach (decoder.outcomes[i]) board.check(decoder.outcomes[i].data, decoder.outcomes[i].kind != GOOD);

    $display("model: %0d group bytes from column %0d, %0d frames checked, %0d runts", group_index, column,
             board.frames, decoder.runt_ends.size());
    if (board.frames < 100) $display("BENCH FAIL too few frames decoded");
    else if (board.errors == 0) $display("BENCH PASS");
  endtask

  // MFI2 compare of a model member in LOCK
  function automatic int h4_rule(byte unsigned middle);
    member_model member = new();
    member.locked = 1;
    member.expected_mfi = 12'h4FF;
    member.previous_upper = 4'hF;
    member.h4(8'h55);
    member.h4(middle);
    member.h4(8'h05);
    return member.locked;
  endfunction

  initial begin
    int rule_errors = 0;
    if (h4_rule(8'h01) != 1) begin
      $display("BENCH FAIL a model member lost its lock after an H4 whose MFI2 matched");
      rule_errors++;
    end
    if (h4_rule(8'h31) != 0) begin
      $display("BENCH FAIL a model member kept its lock after three mismatching H4s, the middle one by its MFI2");
      rule_errors++;
    end
    run_model();
    if (rule_errors != 0) $display("BENCH FAIL %0d model members broke the multiframe lock rule", rule_errors);
    $finish;
  end
endmodule
