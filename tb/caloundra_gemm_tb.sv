`timescale 1ns/1ps

module caloundra_gemm_tb;

  // REGISTER MAP
  localparam logic [7:0] ADDR_ID      = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_FORMAT  = 8'h02;
  localparam logic [7:0] ADDR_STATUS  = 8'h03;
  localparam logic [7:0] ADDR_FLAGS   = 8'h04;

  localparam logic [31:0] FLAG_OVERRUN = 32'h10;
  localparam logic [31:0] ID_VALID     = 32'h8000_0000;

  localparam int EMPTY     = 0;
  localparam int LOADING   = 1;
  localparam int FULL      = 2;
  localparam int COMPUTING = 3;

  localparam int BLOCK_MACS     = 16 * 16 * 256;
  localparam int PE_COLUMNS     = 4;
  localparam int BLOCK_CYCLES   = 260;     // four groups of 64 K-steps and an idle cycle each
  localparam int START_DELAY    = 3;       // fill beat on link_in to first K-step read
  localparam int LAST_READ      = 258;     // cycle of the K-step 255 read, counted from the first
  localparam int FIRST_RESULT   = 344;     // first result beat offered, counted from the first read
  localparam int LATENCY_LIMIT  = 350;
  localparam int RESET_SETTLE   = 5;       // three synchroniser edges and a margin
  localparam int MAX_CASES      = 48;
  localparam int MAX_BLOCKS     = 64;

  // CLOCKS AND RESETS
  real period_ns = 1.111;
  real reg_period_ns = 10.0;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  // LOAD LINK
  logic         link_in_valid = 1'b0;
  logic [8:0]   link_in_id = '0;
  logic         link_in_operand = 1'b0;
  logic         link_in_buffer = 1'b0;
  logic [7:0]   link_in_index = '0;
  logic [255:0] link_in_data = '0;
  logic         link_out_valid;
  logic [8:0]   link_out_id;
  logic         link_out_operand;
  logic         link_out_buffer;
  logic [7:0]   link_out_index;
  logic [255:0] link_out_data;

  // RESULT PORT
  logic         res_valid;
  logic         res_ready = 1'b0;
  logic         res_last;
  logic [127:0] res_data;

  // REGISTER PORT
  logic         reg_req = 1'b0;
  logic         reg_ack;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic [31:0]  reg_rdata;

  // SCAN
  logic         scan_en = 1'b0;
  logic [16:0]  scan_in = '0;
  logic [16:0]  scan_out;

  caloundra_gemm dut (
    .clk              (clk),
    .reg_clk          (reg_clk),
    .rst_n            (rst_n),
    .reg_rst_n        (reg_rst_n),
    .link_in_valid    (link_in_valid),
    .link_in_id       (link_in_id),
    .link_in_operand  (link_in_operand),
    .link_in_buffer   (link_in_buffer),
    .link_in_index    (link_in_index),
    .link_in_data     (link_in_data),
    .link_out_valid   (link_out_valid),
    .link_out_id      (link_out_id),
    .link_out_operand (link_out_operand),
    .link_out_buffer  (link_out_buffer),
    .link_out_index   (link_out_index),
    .link_out_data    (link_out_data),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_last         (res_last),
    .res_data         (res_data),
    .reg_req          (reg_req),
    .reg_ack          (reg_ack),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Both clocks start from fixed phases that never line up, and the core clock
  // splits its period in whole picoseconds so that 1.111 ns keeps its length.
  initial begin
    real high_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    #0.3;
    forever begin
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
      #(period_ns - high_ns);
    end
  end

  initial begin
    #3.217;
    forever begin
      reg_clk = 1'b1;
      #(reg_period_ns / 2.0);
      reg_clk = 1'b0;
      #(reg_period_ns / 2.0);
    end
  end

  int cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  // ERRORS
  int error_count = 0;

  // The first mismatch prints the verdict ahead of $error, because Verilator
  // stops at the first $error unless +verilator+error+limit is raised.
  task automatic fail(input string message);
    error_count++;
    $display("[%0.1f ns, cycle %0d] mismatch: %s", $realtime, cycle, message);
    if (error_count == 1)
      $display("BENCH FAIL");
    $error("%s", message);
  endtask

  // RANDOM NUMBERS
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % limit);
  endfunction

  function automatic logic [255:0] random_data();
    logic [255:0] value;
    for (int word = 0; word < 8; word++)
      value[32*word +: 32] = random32();
    return value;
  endfunction

  // TEST CASES
  string case_dir = "tests/cases";
  string case_list[$];
  string case_name [MAX_CASES];
  logic [255:0] case_a [MAX_CASES][256];
  logic [255:0] case_b [MAX_CASES][256];
  logic [127:0] case_c [MAX_CASES][64];
  logic [31:0]  case_meta [MAX_CASES][3];
  int case_count = 0;

  logic [255:0] file_a [256];
  logic [255:0] file_b [256];
  logic [127:0] file_c [64];
  logic [31:0]  file_meta [3];

  task automatic read_case_list(input string list_name);
    int fd;
    int code;
    string line;
    string name;
    fd = $fopen({case_dir, "/", list_name}, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s/%s", case_dir, list_name));
      return;
    end
    while (!$feof(fd)) begin
      line = "";
      code = $fgets(line, fd);
      name = "";
      if (code > 0 && $sscanf(line, "%s", name) == 1 && name.len() > 0 && name[0] != "#" && name.substr(0, 1) != "//")
        case_list.push_back(name);
    end
    $fclose(fd);
    if (case_list.size() == 0)
      fail($sformatf("%s/%s names no case", case_dir, list_name));
  endtask

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  // Returns the slot of a case, reading its files on first use.
  task automatic case_slot(input string name, output int slot);
    string folder;
    for (int index = 0; index < case_count; index++)
      if (case_name[index] == name) begin
        slot = index;
        return;
      end
    slot = 0;
    folder = {case_dir, "/", name};
    if (case_count == MAX_CASES) begin
      fail("too many test cases for the bench");
      return;
    end
    foreach (file_a[k]) file_a[k] = 'x;
    foreach (file_b[k]) file_b[k] = 'x;
    foreach (file_c[q]) file_c[q] = 'x;
    foreach (file_meta[m]) file_meta[m] = 'x;
    if (!file_exists({folder, "/a.hex"}) || !file_exists({folder, "/b.hex"}) ||
        !file_exists({folder, "/c.hex"}) || !file_exists({folder, "/meta.hex"})) begin
      fail($sformatf("case %s lacks one of a.hex, b.hex, c.hex and meta.hex", name));
      return;
    end
    $readmemh({folder, "/a.hex"}, file_a);
    $readmemh({folder, "/b.hex"}, file_b);
    $readmemh({folder, "/c.hex"}, file_c);
    $readmemh({folder, "/meta.hex"}, file_meta);
    slot = case_count;
    case_name[slot] = name;
    for (int k = 0; k < 256; k++) begin
      case_a[slot][k] = file_a[k];
      case_b[slot][k] = file_b[k];
    end
    for (int q = 0; q < 64; q++)
      case_c[slot][q] = file_c[q];
    for (int m = 0; m < 3; m++)
      case_meta[slot][m] = file_meta[m];
    case_count++;
  endtask

  function automatic logic [31:0] case_format(input int slot);
    return {28'd0, case_meta[slot][1][1:0], case_meta[slot][0][1:0]};
  endfunction

  // FORMAT fields of one buffer, or of both
  function automatic logic [31:0] buffer_format(input int slot, input bit buffer);
    return case_format(slot) << (4 * buffer);
  endfunction

  function automatic logic [31:0] both_formats(input int slot);
    return buffer_format(slot, 1'b0) | buffer_format(slot, 1'b1);
  endfunction

  function automatic logic [31:0] random_fields(input bit buffer);
    return 32'(random32() & 'hf) << (4 * buffer);
  endfunction

  function automatic logic [31:0] case_flags(input int slot);
    return {28'd0, case_meta[slot][2][3:0]};
  endfunction

  function automatic logic [31:0] status_word(input int state0, input int state1, input bit next);
    return {27'd0, next, 2'(state1), 2'(state0)};
  endfunction

  // LINK HOST
  typedef struct {
    logic         valid;
    logic [8:0]   id;
    logic         operand;
    logic         buffer;
    logic [7:0]   index;
    logic [255:0] data;
    int           tag;
  } beat_t;

  logic [8:0] macro_id = 9'h0a5;
  beat_t link_queue[$];
  beat_t link_schedule[int];    // beats bound to one cycle
  beat_t load_beats[$];
  beat_t last_beat;
  int sent_cycle[int];
  int next_tag = 1;
  int link_fill_pct = 0;        // foreign beats on otherwise idle cycles
  bit link_check_on = 1'b0;

  function automatic beat_t idle_beat();
    beat_t beat;
    beat = last_beat;
    beat.valid = 1'b0;
    beat.tag = 0;
    return beat;
  endfunction

  function automatic logic [8:0] foreign_id();
    logic [8:0] id;
    do
      id = 9'(random32());
    while (id == macro_id);
    return id;
  endfunction

  function automatic beat_t foreign_beat();
    beat_t beat;
    beat.valid = 1'b1;
    beat.id = foreign_id();
    beat.operand = 1'(random32());
    beat.buffer = 1'(random32());
    beat.index = 8'(random32());
    beat.data = random_data();
    beat.tag = 0;
    return beat;
  endfunction

  function automatic beat_t own_beat(input logic [8:0] id, input bit buffer, input int item, input logic [255:0] data);
    beat_t beat;
    beat.valid = 1'b1;
    beat.id = id;
    beat.operand = item >= 256;
    beat.buffer = buffer;
    beat.index = 8'(item % 256);
    beat.data = data;
    beat.tag = 0;
    return beat;
  endfunction

  // Builds the 512 beats of one case into load_beats in shuffled order. Each
  // repeat sends a junk copy of an index ahead of its real beat, and never
  // repeats the last beat, which is the one that fills the buffer.
  function automatic int build_load(input int slot, input bit buffer, input bit shuffle, input int repeats,
                                    input int foreign_pct, input int gap_pct, input int omit);
    int entries[$];
    int swap;
    int position;
    int item;
    logic [255:0] data;
    for (int index = 0; index < 512; index++)
      if (index != omit)
        entries.push_back(index);
    if (shuffle)
      for (int index = entries.size() - 1; index > 0; index--) begin
        position = random_below(index + 1);
        swap = entries[index];
        entries[index] = entries[position];
        entries[position] = swap;
      end
    for (int count = 0; count < repeats; count++) begin
      position = 1 + random_below(entries.size() - 2);
      item = entries[position] & 'hffff;
      entries.insert(random_below(position), item | 'h10000);
    end

    load_beats.delete();
    foreach (entries[entry]) begin
      while (random_below(100) < foreign_pct)
        load_beats.push_back(foreign_beat());
      while (random_below(100) < gap_pct)
        load_beats.push_back(idle_beat());
      item = entries[entry] & 'hffff;
      if (entries[entry] & 'h10000)
        data = random_data();
      else if (item >= 256)
        data = case_b[slot][item - 256];
      else
        data = case_a[slot][item];
      load_beats.push_back(own_beat(macro_id, buffer, item, data));
    end
    load_beats[$].tag = next_tag;
    next_tag++;
    return load_beats[$].tag;
  endfunction

  // Junk beats for a partial load, with any id and no fill.
  function automatic void build_junk(input logic [8:0] id, input bit buffer, input int count, input int foreign_pct);
    load_beats.delete();
    for (int index = 0; index < count; index++) begin
      while (random_below(100) < foreign_pct)
        load_beats.push_back(foreign_beat());
      load_beats.push_back(own_beat(id, buffer, random_below(512), random_data()));
    end
  endfunction

  function automatic void send_load();
    foreach (load_beats[index])
      link_queue.push_back(load_beats[index]);
  endfunction

  // Two loads merged in random order, each in its own order. The first load
  // fills its buffer first, because blocks run in the order of their fills.
  function automatic void send_interleaved(input beat_t first[$]);
    int taken = 0;
    foreach (load_beats[index]) begin
      while (taken < first.size() && (random_below(2) == 0 || index == load_beats.size() - 1)) begin
        link_queue.push_back(first[taken]);
        taken++;
      end
      link_queue.push_back(load_beats[index]);
    end
    while (taken < first.size()) begin
      link_queue.push_back(first[taken]);
      taken++;
    end
  endfunction

  task automatic wait_sent(input int tag, input int limit = 20000);
    int waited = 0;
    while (!sent_cycle.exists(tag)) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("link beat %0d was not sent within %0d cycles", tag, limit));
        return;
      end
    end
  endtask

  task automatic wait_link_idle();
    while (link_queue.size() != 0)
      @(negedge clk);
  endtask

  // Every beat must leave on link_out one cycle after it was on link_in, so the
  // previous cycle's beat is checked before this cycle's is driven.
  always @(negedge clk) begin
    beat_t beat;
    if (link_check_on) begin
      if (link_out_valid !== last_beat.valid)
        fail($sformatf("link_out_valid is %b, link_in_valid was %b one cycle before", link_out_valid, last_beat.valid));
      else if (last_beat.valid && (link_out_id !== last_beat.id || link_out_operand !== last_beat.operand ||
                                   link_out_buffer !== last_beat.buffer || link_out_index !== last_beat.index ||
                                   link_out_data !== last_beat.data))
        fail($sformatf("link_out beat id %h operand %b buffer %b index %0d data %h does not repeat id %h operand %b buffer %b index %0d data %h",
                       link_out_id, link_out_operand, link_out_buffer, link_out_index, link_out_data,
                       last_beat.id, last_beat.operand, last_beat.buffer, last_beat.index, last_beat.data));
    end
    if (cycle >= 2)
      link_check_on = 1'b1;

    if (link_schedule.exists(cycle)) begin
      beat = link_schedule[cycle];
      link_schedule.delete(cycle);
    end else if (link_queue.size() != 0)
      beat = link_queue.pop_front();
    else if (link_fill_pct != 0 && random_below(100) < link_fill_pct)
      beat = foreign_beat();
    else
      beat = idle_beat();
    if (beat.tag != 0)
      sent_cycle[beat.tag] = cycle;
    link_in_valid = beat.valid;
    link_in_id = beat.id;
    link_in_operand = beat.operand;
    link_in_buffer = beat.buffer;
    link_in_index = beat.index;
    link_in_data = beat.data;
    last_beat = beat;
  end

  // RESULT SCOREBOARD
  int block_slot [MAX_BLOCKS];
  int block_offer_cycle [MAX_BLOCKS];
  int block_last_cycle [MAX_BLOCKS];
  bit block_offered [MAX_BLOCKS];
  int blocks_expected = 0;
  int blocks_done = 0;
  int beat_number = 0;
  int transfers = 0;
  int transfer_limit = -1;      // res_ready stays low once this many beats are taken
  int ready_pct = 100;
  bit result_check_on = 1'b0;
  bit hold_check_on = 1'b0;     // checked only while rst_n is high, since a core reset drops the beat
  logic         previous_valid = 1'b0;
  logic         previous_ready = 1'b0;
  logic         previous_last = 1'b0;
  logic [127:0] previous_data = '0;

  function automatic int expect_block(input int slot);
    int block;
    block = blocks_expected;
    block_slot[block] = slot;
    block_offered[block] = 1'b0;
    block_offer_cycle[block] = 0;
    block_last_cycle[block] = 0;
    blocks_expected++;
    return block;
  endfunction

  function automatic void drop_expected_blocks();
    blocks_done = blocks_expected;
    beat_number = 0;
  endfunction

  always @(negedge clk) begin
    logic ready;
    int slot;
    if (hold_check_on && rst_n && previous_valid && !previous_ready &&
        (res_valid !== 1'b1 || res_data !== previous_data || res_last !== previous_last))
      fail($sformatf("result beat did not hold under back-pressure: valid %b last %b data %h, was last %b data %h",
                     res_valid, res_last, res_data, previous_last, previous_data));

    if (result_check_on && res_valid === 1'b1) begin
      if (blocks_done >= blocks_expected)
        fail($sformatf("result beat offered with no block outstanding: last %b data %h", res_last, res_data));
      else if (beat_number == 0 && !block_offered[blocks_done]) begin
        block_offered[blocks_done] = 1'b1;
        block_offer_cycle[blocks_done] = cycle;
      end
    end

    if (transfer_limit >= 0 && transfers >= transfer_limit)
      ready = 1'b0;
    else
      ready = random_below(100) < ready_pct;
    res_ready = ready;

    if (result_check_on && res_valid === 1'b1 && ready && blocks_done < blocks_expected) begin
      slot = block_slot[blocks_done];
      if (res_data !== case_c[slot][beat_number])
        fail($sformatf("block %0d (%s) beat %0d: res_data %h, expected %h",
                       blocks_done, case_name[slot], beat_number, res_data, case_c[slot][beat_number]));
      if (res_last !== (beat_number == 63))
        fail($sformatf("block %0d (%s) beat %0d: res_last %b", blocks_done, case_name[slot], beat_number, res_last));
      transfers++;
      beat_number++;
      if (beat_number == 64) begin
        block_last_cycle[blocks_done] = cycle;
        $display("[%0.1f ns] block %0d (%s) checked, 64 beats", $realtime, blocks_done, case_name[slot]);
        blocks_done++;
        beat_number = 0;
      end
    end

    previous_valid = res_valid;
    previous_ready = ready;
    previous_last = res_last;
    previous_data = res_data;
  end

  task automatic wait_offered(input int block, input int limit = 4000);
    int waited = 0;
    while (!block_offered[block] && blocks_done <= block) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("block %0d (%s) offered no result within %0d cycles", block, case_name[block_slot[block]], limit));
        return;
      end
    end
  endtask

  task automatic wait_blocks(input int count, input int limit = 8000);
    int waited = 0;
    while (blocks_done < count) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d of %0d blocks returned after %0d cycles", blocks_done, count, limit));
        return;
      end
    end
  endtask

  // REGISTER HOST
  bit reg_busy = 1'b0;
  bit reg_open = 1'b0;          // a request is raised and not yet acknowledged
  bit reg_check_on = 1'b0;
  logic reg_req_at_edge = 1'b0;
  logic previous_ack = 1'b0;
  logic [31:0] previous_rdata = '0;

  always @(posedge reg_clk)
    reg_req_at_edge <= reg_req;

  // Four-phase rules at the port
  always @(negedge reg_clk) begin
    if (reg_check_on) begin
      if (reg_ack === 1'b1 && previous_ack !== 1'b1) begin
        if (!reg_req_at_edge || !reg_open)
          fail("reg_ack rose with no request open");
        reg_open = 1'b0;
      end
      if (reg_ack !== 1'b1 && previous_ack === 1'b1 && reg_req_at_edge)
        fail("reg_ack fell while reg_req was high");
      if (reg_ack === 1'b1 && previous_ack === 1'b1 && reg_rdata !== previous_rdata)
        fail($sformatf("reg_rdata changed from %h to %h while reg_ack was high", previous_rdata, reg_rdata));
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1)
        fail("reg_ack is unknown");
    end
    previous_ack = reg_ack;
    previous_rdata = reg_rdata;
  end

  // The fields are free once reg_ack has risen, so they change while reg_req
  // is low to show that the core does not sample them then.
  function automatic void scramble_fields();
    reg_write = 1'(random32());
    reg_addr = 8'(random32());
    reg_wdata = random32();
  endfunction

  task automatic reg_raise(input bit write, input logic [7:0] address, input logic [31:0] data);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    reg_open = 1'b1;
  endtask

  task automatic reg_wait_ack(input string what, output logic [31:0] read_data);
    int waited = 0;
    read_data = '0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > 200) begin
        fail($sformatf("%s: no reg_ack within 200 reg_clk cycles", what));
        return;
      end
    end while (reg_ack !== 1'b1);
    read_data = reg_rdata;
  endtask

  task automatic reg_wait_release(input string what);
    int waited = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge reg_clk);
      waited++;
      if (waited > 200) begin
        fail($sformatf("%s: reg_ack stayed high 200 reg_clk cycles after reg_req fell", what));
        return;
      end
    end
  endtask

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data, output logic [31:0] read_data);
    string what;
    what = $sformatf("%s of address %h", write ? "write" : "read", address);
    while (reg_busy)
      @(negedge reg_clk);
    reg_busy = 1'b1;
    @(negedge reg_clk);
    reg_raise(write, address, data);
    reg_wait_ack(what, read_data);
    reg_req = 1'b0;
    scramble_fields();
    @(negedge reg_clk);
    reg_wait_release(what);
    scramble_fields();
    reg_busy = 1'b0;
  endtask

  task automatic reg_write_word(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_read_word(input logic [7:0] address, output logic [31:0] data);
    reg_access(1'b0, address, '0, data);
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read_word(address, data);
    if (data !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
  endtask

  // RESETS
  // Outputs are judged once each reset has acted. The task returns in the
  // first reg_clk cycle after the register port reset ends, so the test's
  // first access falls in it.
  task automatic start_resets();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (RESET_SETTLE)
      @(negedge clk);
    result_check_on = 1'b1;
    hold_check_on = 1'b1;
    repeat (12)
      @(negedge reg_clk);
    if (reg_ack !== 1'b0)
      fail("reg_ack is high in the reset");
    previous_ack = reg_ack;
    reg_check_on = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (3)
      @(posedge reg_clk);
  endtask

  task automatic setup_macro(input logic [31:0] format, input bit run);
    reg_write_word(ADDR_ID, {23'd0, macro_id});
    reg_write_word(ADDR_FORMAT, format);
    reg_write_word(ADDR_CONTROL, {31'd0, run});
  endtask

  task automatic check_flags(input logic [31:0] expected, input string what);
    reg_expect(ADDR_FLAGS, expected, what);
  endtask

  task automatic clear_flags();
    reg_write_word(ADDR_FLAGS, 32'h1f);
    check_flags(0, "FLAGS after clearing every flag");
  endtask

  // Checks the flags, writes ones to the clear ones, then clears the set ones
  // one at a time.
  task automatic clear_flags_by_bit(input logic [31:0] flags, input string what);
    logic [31:0] left;
    check_flags(flags, {what, ": FLAGS"});
    reg_write_word(ADDR_FLAGS, ~flags & 32'h1f);
    check_flags(flags, {what, ": FLAGS after writing ones to the clear flags"});
    left = flags;
    for (int bit_index = 0; bit_index < 5; bit_index++)
      if (left[bit_index]) begin
        reg_write_word(ADDR_FLAGS, 32'd1 << bit_index);
        left[bit_index] = 1'b0;
        check_flags(left, $sformatf("%s: FLAGS after clearing bit %0d", what, bit_index));
      end
  endtask

  // WORKLOAD
  // Blocks 0 and 1 are loaded before RUN is set, so they run back to back and
  // the distance of their first result beats gives the throughput. Blocks 2 and
  // 3 fill while RUN is set and the array is idle, which gives the latency.
  task automatic test_workload();
    int slot [4];
    int block [4];
    int tag [4];
    beat_t first[$];
    logic [31:0] flags;
    int interval;
    int latency [2];
    real start_ns;
    real busy_end_ns;
    real idle_start_ns;

    for (int index = 0; index < 4; index++) begin
      case_slot($sformatf("workload_%0d", index), slot[index]);
      if (case_format(slot[index]) != case_format(slot[0]))
        fail("the workload cases differ in format");
    end
    start_ns = $realtime;
    link_fill_pct = 100;
    setup_macro(both_formats(slot[0]), 1'b0);

    tag[0] = build_load(slot[0], 1'b0, 1'b1, 4, 3, 0, -1);
    first = load_beats;
    tag[1] = build_load(slot[1], 1'b1, 1'b1, 4, 3, 0, -1);
    send_interleaved(first);
    wait_sent(tag[0]);
    wait_sent(tag[1]);
    reg_expect(ADDR_STATUS, status_word(FULL, FULL, 0), "STATUS with both buffers loaded and RUN clear");

    ready_pct = 100;
    block[0] = expect_block(slot[0]);
    block[1] = expect_block(slot[1]);
    reg_write_word(ADDR_CONTROL, 1);

    // Buffer 0 is empty once block 0 offers its first result.
    wait_offered(block[0]);
    tag[2] = build_load(slot[2], 1'b0, 1'b1, 2, 3, 0, -1);
    send_load();
    block[2] = expect_block(slot[2]);
    wait_offered(block[1]);
    tag[3] = build_load(slot[3], 1'b1, 1'b1, 2, 3, 0, -1);
    send_load();
    block[3] = expect_block(slot[3]);
    wait_blocks(block[3] + 1, 6000);

    interval = block_offer_cycle[block[1]] - block_offer_cycle[block[0]];
    latency[0] = block_offer_cycle[block[2]] - (sent_cycle[tag[2]] + START_DELAY);
    latency[1] = block_offer_cycle[block[3]] - (sent_cycle[tag[3]] + START_DELAY);
    if (interval <= 0)
      fail($sformatf("block 1 offered its first beat %0d cycles after block 0", interval));
    $display("FIGURE macs_per_cycle %0.2f", real'(BLOCK_MACS) / real'(interval));
    $display("FIGURE pe_columns %0d", PE_COLUMNS);
    $display("FIGURE block_latency_cycles %0d", latency[0]);
    if (interval != BLOCK_CYCLES)
      fail($sformatf("back-to-back blocks offer their first beats %0d cycles apart, expected %0d", interval, BLOCK_CYCLES));
    for (int index = 0; index < 2; index++)
      if (latency[index] > LATENCY_LIMIT || latency[index] != FIRST_RESULT)
        fail($sformatf("block %0d latency is %0d cycles, expected %0d", block[2 + index], latency[index], FIRST_RESULT));

    flags = 0;
    for (int index = 0; index < 4; index++)
      flags |= case_flags(slot[index]);
    check_flags(flags, "FLAGS after the workload");
    busy_end_ns = $realtime;

    // Idle window with the clock running and no block loaded
    link_fill_pct = 0;
    wait_link_idle();
    idle_start_ns = $realtime;
    repeat (800)
      @(negedge clk);
    reg_expect(ADDR_STATUS, status_word(EMPTY, EMPTY, 0), "STATUS in the idle window");

    $display("FIGURE workload_start_ns %0.1f", start_ns);
    $display("FIGURE workload_end_ns %0.1f", busy_end_ns);
    $display("FIGURE idle_start_ns %0.1f", idle_start_ns);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
  endtask

  // CASES ONE BLOCK AT A TIME
  // Each block runs alone, so FLAGS can be compared with its own case. RUN is
  // cleared while the block runs, and FORMAT is rewritten with the next block's
  // codes in the other buffer's fields and random codes in the running block's
  // own, which it must ignore.
  task automatic run_cases(input string names[$]);
    int slot;
    int next_slot;
    int block;
    int tag;
    bit buffer;

    if (names.size() == 0) begin
      fail("no case selected");
      return;
    end
    link_fill_pct = 10;
    ready_pct = 80;
    case_slot(names[0], slot);
    setup_macro(buffer_format(slot, 1'b0) | random_fields(1'b1), 1'b0);
    tag = build_load(slot, 1'b0, 1'b1, 3, 10, 5, -1);
    send_load();
    wait_sent(tag);

    for (int index = 0; index < names.size(); index++) begin
      buffer = index % 2;
      block = expect_block(slot);
      reg_write_word(ADDR_CONTROL, 1);
      reg_expect(ADDR_STATUS, buffer ? status_word(EMPTY, COMPUTING, 0) : status_word(COMPUTING, EMPTY, 1),
                 $sformatf("STATUS while %s computes", names[index]));
      reg_write_word(ADDR_CONTROL, 0);
      if (index + 1 < names.size()) begin
        case_slot(names[index + 1], next_slot);
        reg_write_word(ADDR_FORMAT, buffer_format(next_slot, !buffer) | random_fields(buffer));
        tag = build_load(next_slot, !buffer, 1'b1, 3, 10, 5, -1);
        send_load();
      end
      wait_blocks(block + 1);

      if (case_flags(slot) != 0)
        clear_flags_by_bit(case_flags(slot), names[index]);
      else
        check_flags(0, $sformatf("FLAGS after %s", names[index]));
      if (index + 1 < names.size()) begin
        wait_sent(tag);
        reg_expect(ADDR_STATUS, buffer ? status_word(FULL, EMPTY, 0) : status_word(EMPTY, FULL, 1),
                   $sformatf("STATUS with RUN clear after %s", names[index]));
        slot = next_slot;
      end
    end
  endtask

  // FORMAT SWITCH BETWEEN BACK-TO-BACK BLOCKS
  // Both buffers are loaded with RUN clear and both buffers' fields hold the
  // first block's codes. Both are rewritten with the second block's codes
  // while the first block computes, so the second starts in the cycle after
  // the first read its last K-step with other codes on both operands.
  task automatic run_format_switches();
    string pairs [3][2];
    int slot [2];
    int block [2];
    int tag;
    bit buffer;
    beat_t first[$];
    logic [31:0] status;

    pairs = '{'{"fmt_bf16_e5m2", "fmt_e4m3_bf16"}, '{"fmt_e4m3_bf16", "fmt_e5m2_e4m3"}, '{"fmt_e5m2_e4m3", "fmt_bf16_e5m2"}};
    foreach (pairs[pair]) begin
      for (int index = 0; index < 2; index++)
        case_slot(pairs[pair][index], slot[index]);
      if (case_format(slot[0]) == case_format(slot[1]))
        fail("the format switch cases share a format");
      reg_read_word(ADDR_STATUS, status);
      if (pair > 0 && status !== status_word(EMPTY, EMPTY, buffer))
        fail($sformatf("STATUS reads %h after %s, expected %h", status, pairs[pair - 1][1], status_word(EMPTY, EMPTY, buffer)));
      buffer = status[4];
      reg_write_word(ADDR_FORMAT, both_formats(slot[0]));
      tag = build_load(slot[0], buffer, 1'b1, 2, 10, 5, -1);
      first = load_beats;
      void'(build_load(slot[1], !buffer, 1'b1, 2, 10, 5, -1));
      send_interleaved(first);
      wait_link_idle();
      reg_expect(ADDR_STATUS, status_word(FULL, FULL, buffer), $sformatf("STATUS ahead of %s", pairs[pair][0]));

      block[0] = expect_block(slot[0]);
      block[1] = expect_block(slot[1]);
      reg_write_word(ADDR_CONTROL, 1);
      reg_write_word(ADDR_FORMAT, both_formats(slot[1]));
      wait_offered(block[0]);
      reg_write_word(ADDR_CONTROL, 0);
      wait_blocks(block[1] + 1);
      if (block_offer_cycle[block[1]] - block_offer_cycle[block[0]] != BLOCK_CYCLES)
        fail($sformatf("%s did not follow %s back to back", pairs[pair][1], pairs[pair][0]));
      check_flags(case_flags(slot[0]) | case_flags(slot[1]), $sformatf("FLAGS after %s and %s", pairs[pair][0], pairs[pair][1]));
    end
  endtask

  task automatic test_cases(input bit formats);
    string names[$];
    bit is_format;
    read_case_list("list.txt");
    if (!formats)
      read_case_list("every_pe.txt");
    foreach (case_list[index]) begin
      is_format = case_list[index].substr(0, 3) == "fmt_" || case_list[index].substr(0, 6) == "format_";
      if (case_list[index].substr(0, 8) != "workload_" && is_format == formats)
        names.push_back(case_list[index]);
    end
    run_cases(names);
    if (formats) begin
      wait_blocks(blocks_expected);
      run_format_switches();
    end
  endtask

  // CORE RESET
  // Block 0 is held on the result port, block 1 computes and buffer 0 is half
  // loaded when rst_n falls, while another macro's beats pass through.
  task automatic test_core_reset();
    int slot [4];
    int block;
    int tag [2];
    beat_t first[$];
    logic [31:0] data;
    logic [31:0] flags;
    real release_ns;
    real ack_ns;

    for (int index = 0; index < 4; index++)
      case_slot($sformatf("workload_%0d", index), slot[index]);
    link_fill_pct = 100;
    ready_pct = 100;
    transfer_limit = 10;
    setup_macro(both_formats(slot[0]), 1'b1);
    tag[0] = build_load(slot[0], 1'b0, 1'b1, 2, 5, 0, -1);
    send_load();
    tag[1] = build_load(slot[1], 1'b1, 1'b1, 2, 5, 0, -1);
    send_load();
    void'(expect_block(slot[0]));
    void'(expect_block(slot[1]));
    wait_sent(tag[1]);
    build_junk(macro_id, 1'b0, 150, 20);
    send_load();
    repeat (60)
      @(negedge clk);
    if (transfers != 10)
      fail($sformatf("%0d beats of block 0 transferred before the reset, expected 10", transfers));

    // Read acknowledged just before the reset, with reg_req still high
    while (reg_busy)
      @(negedge reg_clk);
    reg_busy = 1'b1;
    @(negedge reg_clk);
    reg_raise(1'b0, ADDR_ID, '0);
    reg_wait_ack("read of ID ahead of the core reset", data);
    if (data !== (ID_VALID | macro_id))
      fail($sformatf("ID reads %h ahead of the core reset", data));

    // Beats for the old id and for the reset id 0 keep coming through the reset.
    build_junk(macro_id, 1'b1, 100, 30);
    send_load();
    build_junk(9'd0, 1'b0, 100, 30);
    send_load();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_SETTLE)
      @(negedge clk);
    drop_expected_blocks();
    transfer_limit = -1;
    repeat (4)
      @(negedge reg_clk);
    if (reg_ack !== 1'b1 || reg_rdata !== data)
      fail($sformatf("acknowledged read lost its result in the core reset: reg_ack %b reg_rdata %h", reg_ack, reg_rdata));
    reg_req = 1'b0;
    @(negedge reg_clk);
    reg_wait_release("read of ID across the core reset");

    // A request raised in the reset waits for its end and sees the reset values.
    @(negedge reg_clk);
    reg_raise(1'b0, ADDR_ID, '0);
    repeat (8)
      @(negedge reg_clk);
    if (reg_ack !== 1'b0)
      fail("reg_ack rose while the core was in reset");
    @(negedge clk);
    rst_n = 1'b1;
    release_ns = $realtime;
    reg_wait_ack("read of ID raised in the core reset", data);
    ack_ns = $realtime;
    if (ack_ns < release_ns + 3.0 * period_ns)
      fail("read raised in the core reset was acknowledged before the reset ended");
    if (data !== 32'd0)
      fail($sformatf("ID reads %h right after the core reset, expected 0", data));
    reg_req = 1'b0;
    @(negedge reg_clk);
    reg_wait_release("read of ID after the core reset");
    reg_busy = 1'b0;

    // Neither the old id nor id 0 is kept before the ID is written again.
    build_junk(macro_id, 1'b0, 60, 30);
    send_load();
    build_junk(9'd0, 1'b1, 60, 30);
    send_load();
    wait_link_idle();
    reg_expect(ADDR_STATUS, status_word(EMPTY, EMPTY, 0), "STATUS after the core reset");
    reg_expect(ADDR_FLAGS, 0, "FLAGS after the core reset");
    reg_expect(ADDR_CONTROL, 0, "CONTROL after the core reset");
    reg_expect(ADDR_FORMAT, 0, "FORMAT after the core reset");
    reg_expect(ADDR_ID, 0, "ID after the core reset");

    // Both buffers and every accumulator start clean.
    setup_macro(both_formats(slot[2]), 1'b1);
    ready_pct = 70;
    tag[0] = build_load(slot[2], 1'b0, 1'b1, 2, 20, 0, -1);
    send_load();
    block = expect_block(slot[2]);
    tag[1] = build_load(slot[3], 1'b1, 1'b1, 2, 20, 0, -1);
    send_load();
    block = expect_block(slot[3]);
    wait_blocks(block + 1);
    flags = case_flags(slot[2]) | case_flags(slot[3]);
    check_flags(flags, "FLAGS after the blocks that follow the core reset");

    // A core reset in the middle of two loads must forget the beats already
    // counted, so that the reload fills each buffer only with its 512th beat.
    reg_write_word(ADDR_CONTROL, 0);
    build_junk(macro_id, 1'b0, 300, 10);
    send_load();
    build_junk(macro_id, 1'b1, 200, 10);
    send_load();
    wait_link_idle();
    reg_expect(ADDR_STATUS, status_word(LOADING, LOADING, 0), "STATUS with both buffers partly loaded");
    @(negedge clk);
    rst_n = 1'b0;
    repeat (12)
      @(negedge clk);
    rst_n = 1'b1;
    repeat (RESET_SETTLE)
      @(negedge clk);
    reg_expect(ADDR_STATUS, status_word(EMPTY, EMPTY, 0), "STATUS after the reset in the partial loads");

    setup_macro(both_formats(slot[0]), 1'b0);
    tag[0] = build_load(slot[0], 1'b0, 1'b1, 2, 10, 0, -1);
    first = load_beats;
    tag[1] = build_load(slot[1], 1'b1, 1'b1, 2, 10, 0, -1);
    send_interleaved(first);
    wait_link_idle();
    reg_expect(ADDR_STATUS, status_word(FULL, FULL, 0), "STATUS after the reload");
    void'(expect_block(slot[0]));
    block = expect_block(slot[1]);
    reg_write_word(ADDR_CONTROL, 1);
    wait_blocks(block + 1);
    check_flags(case_flags(slot[0]) | case_flags(slot[1]), "FLAGS after the blocks of the reload");
  endtask

  // REGISTER PORT RESET
  task automatic reg_reset_pulse(input int length);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    reg_check_on = 1'b0;
    repeat (RESET_SETTLE - 1)
      @(negedge reg_clk);
    if (reg_ack !== 1'b0)
      fail("reg_ack is high in the register port reset");
    repeat (length - RESET_SETTLE + 1) begin
      @(negedge reg_clk);
      if (reg_ack !== 1'b0)
        fail("reg_ack is high in the register port reset");
    end
    reg_rst_n = 1'b1;
  endtask

  // The core keeps computing and loading while the register port is reset twice.
  task automatic test_reg_reset();
    int slot [3];
    int block;
    int tag [3];
    logic [31:0] data;
    logic [31:0] format;
    real release_ns;

    for (int index = 0; index < 3; index++)
      case_slot($sformatf("workload_%0d", index), slot[index]);
    link_fill_pct = 50;
    ready_pct = 60;
    format = both_formats(slot[0]);
    setup_macro(format, 1'b1);
    tag[0] = build_load(slot[0], 1'b0, 1'b1, 2, 5, 0, -1);
    send_load();
    tag[1] = build_load(slot[1], 1'b1, 1'b1, 2, 5, 0, -1);
    send_load();
    void'(expect_block(slot[0]));
    void'(expect_block(slot[1]));
    wait_sent(tag[0]);
    repeat (30)
      @(negedge clk);

    // Request held high through the reset is served after it.
    reg_busy = 1'b1;
    @(negedge reg_clk);
    reg_raise(1'b0, ADDR_ID, '0);
    reg_reset_pulse(10);
    release_ns = $realtime;
    reg_check_on = 1'b1;
    previous_ack = reg_ack;
    reg_wait_ack("read of ID held through the register port reset", data);
    if ($realtime < release_ns + 3.0 * reg_period_ns)
      fail("read held through the register port reset was acknowledged before the reset ended");
    if (data !== (ID_VALID | macro_id))
      fail($sformatf("ID reads %h after the register port reset", data));
    reg_req = 1'b0;
    @(negedge reg_clk);
    reg_wait_release("read of ID after the register port reset");

    // Reset with reg_ack high drops it.
    @(negedge reg_clk);
    reg_raise(1'b0, ADDR_FORMAT, '0);
    reg_wait_ack("read of FORMAT ahead of the register port reset", data);
    if (data !== format)
      fail($sformatf("FORMAT reads %h, expected %h", data, format));
    fork
      reg_reset_pulse(10);
      begin
        repeat (2)
          @(negedge reg_clk);
        reg_req = 1'b0;
      end
    join

    // Access in the first cycle after the reset ends
    repeat (3)
      @(posedge reg_clk);
    @(negedge reg_clk);
    reg_check_on = 1'b1;
    previous_ack = reg_ack;
    reg_raise(1'b0, ADDR_CONTROL, '0);
    reg_wait_ack("read of CONTROL in the first cycle after the register port reset", data);
    if (data !== 32'd1)
      fail($sformatf("CONTROL reads %h after the register port reset, expected 1", data));
    reg_req = 1'b0;
    @(negedge reg_clk);
    reg_wait_release("read of CONTROL after the register port reset");
    reg_busy = 1'b0;

    // Write in flight when the reset asserts, with the value it already holds
    reg_busy = 1'b1;
    @(negedge reg_clk);
    reg_raise(1'b1, ADDR_FORMAT, format);
    fork
      reg_reset_pulse(9);
      begin
        @(negedge reg_clk);
        reg_req = 1'b0;
      end
    join
    repeat (3)
      @(posedge reg_clk);
    @(negedge reg_clk);
    reg_check_on = 1'b1;
    previous_ack = reg_ack;
    reg_open = 1'b0;
    reg_busy = 1'b0;

    reg_expect(ADDR_ID, ID_VALID | macro_id, "ID after the register port resets");
    reg_expect(ADDR_FORMAT, format, "FORMAT after the register port resets");
    wait_blocks(1, 4000);
    tag[2] = build_load(slot[2], 1'b0, 1'b1, 2, 5, 0, -1);
    send_load();
    block = expect_block(slot[2]);
    wait_blocks(block + 1);
    check_flags(case_flags(slot[0]) | case_flags(slot[1]) | case_flags(slot[2]), "FLAGS after the register port resets");
  endtask

  // LINK OVERRUN
  task automatic send_overrun_beats(input bit buffer, input int count);
    for (int index = 0; index < count; index++)
      link_queue.push_back(own_beat(macro_id, buffer, random_below(512), random_data()));
  endtask

  task automatic test_overrun();
    int slot [4];
    int block;
    int tag;
    int fill;
    beat_t first[$];
    logic [31:0] flags;
    logic [31:0] data;

    for (int index = 0; index < 4; index++)
      case_slot($sformatf("workload_%0d", index), slot[index]);
    link_fill_pct = 20;
    ready_pct = 100;
    setup_macro(both_formats(slot[0]), 1'b0);

    // Beats to a full buffer
    tag = build_load(slot[0], 1'b0, 1'b1, 2, 5, 0, -1);
    send_load();
    wait_sent(tag);
    send_overrun_beats(1'b0, 12);
    wait_link_idle();
    reg_expect(ADDR_STATUS, status_word(FULL, EMPTY, 0), "STATUS after beats to a full buffer");
    check_flags(FLAG_OVERRUN, "FLAGS after beats to a full buffer");
    reg_write_word(ADDR_FLAGS, FLAG_OVERRUN);
    check_flags(0, "FLAGS after clearing OVERRUN");

    // Beats to a computing buffer and to a full one that waits
    tag = build_load(slot[1], 1'b1, 1'b1, 2, 5, 0, -1);
    send_load();
    wait_sent(tag);
    void'(expect_block(slot[0]));
    block = expect_block(slot[1]);
    reg_write_word(ADDR_CONTROL, 1);
    send_overrun_beats(1'b0, 8);
    send_overrun_beats(1'b1, 8);
    reg_expect(ADDR_STATUS, status_word(COMPUTING, FULL, 1), "STATUS with buffer 0 computing and buffer 1 full");
    wait_link_idle();
    reg_read_word(ADDR_FLAGS, data);
    if (data[4] !== 1'b1)
      fail($sformatf("FLAGS reads %h after beats to computing and full buffers, OVERRUN clear", data));
    wait_blocks(block + 1);
    flags = case_flags(slot[0]) | case_flags(slot[1]);
    check_flags(FLAG_OVERRUN | flags, "FLAGS after the overrun blocks");
    clear_flags();

    // A beat in the cycle of the last K-step read is dropped, and one a cycle
    // later is kept. The kept one carries workload_3's B index 9, which its own
    // load then leaves out.
    link_fill_pct = 0;
    tag = build_load(slot[2], 1'b0, 1'b1, 2, 5, 0, -1);
    send_load();
    block = expect_block(slot[2]);
    wait_sent(tag);
    fill = sent_cycle[tag];
    link_schedule[fill + START_DELAY + LAST_READ] = own_beat(macro_id, 1'b0, 7, random_data());
    link_schedule[fill + START_DELAY + LAST_READ + 1] = own_beat(macro_id, 1'b0, 256 + 9, case_b[slot[3]][9]);
    while (cycle < fill + START_DELAY + LAST_READ + 4)
      @(negedge clk);
    reg_expect(ADDR_STATUS, status_word(LOADING, EMPTY, 1), "STATUS after beats around the last K-step read");
    wait_blocks(block + 1);
    check_flags(FLAG_OVERRUN | case_flags(slot[2]), "FLAGS after a beat in the cycle of the last K-step read");
    clear_flags();

    // Buffer 1 is computed next, then buffer 0 with the early beat in it.
    link_fill_pct = 20;
    tag = build_load(slot[0], 1'b1, 1'b1, 2, 5, 0, -1);
    first = load_beats;
    void'(build_load(slot[3], 1'b0, 1'b1, 2, 5, 0, 256 + 9));
    send_interleaved(first);
    void'(expect_block(slot[0]));
    block = expect_block(slot[3]);
    wait_blocks(block + 1);
    check_flags(case_flags(slot[0]) | case_flags(slot[3]), "FLAGS after the blocks loaded behind the late beats");
  endtask

  // RESULT BACK-PRESSURE
  // Block 0 is held on the port while block 1 computes and merges. Block 2 is
  // full meanwhile, and must not start until block 0 has been read out.
  task automatic test_backpressure();
    string names [3];
    int slot [3];
    int block [3];
    int tag;
    int waited;
    beat_t first[$];
    logic [31:0] flags;

    names = '{"workload_1", "workload_2", "workload_3"};
    for (int index = 0; index < 3; index++) begin
      case_slot(names[index], slot[index]);
      if (case_format(slot[index]) != case_format(slot[0]))
        fail("the back-pressure cases differ in format");
    end
    link_fill_pct = 30;
    ready_pct = 0;
    setup_macro(both_formats(slot[0]), 1'b0);
    tag = build_load(slot[0], 1'b0, 1'b1, 3, 5, 5, -1);
    first = load_beats;
    void'(build_load(slot[1], 1'b1, 1'b1, 3, 5, 5, -1));
    send_interleaved(first);
    wait_link_idle();
    block[0] = expect_block(slot[0]);
    block[1] = expect_block(slot[1]);
    reg_write_word(ADDR_CONTROL, 1);

    wait_offered(block[0]);
    tag = build_load(slot[2], 1'b0, 1'b1, 3, 5, 5, -1);
    send_load();
    block[2] = expect_block(slot[2]);
    wait_sent(tag);
    repeat (300)
      @(negedge clk);
    reg_expect(ADDR_STATUS, status_word(FULL, EMPTY, 0), "STATUS with block 2 waiting for the result port");
    if (transfers != 0 || block_offered[block[2]])
      fail("results moved while res_ready was held low");

    ready_pct = 40;
    wait_blocks(block[2] + 1);
    waited = block_offer_cycle[block[2]] - block_last_cycle[block[0]];
    if (waited < FIRST_RESULT)
      fail($sformatf("block 2 offered its first beat %0d cycles after block 0 was read out, expected at least %0d",
                     waited, FIRST_RESULT));
    flags = case_flags(slot[0]) | case_flags(slot[1]) | case_flags(slot[2]);
    check_flags(flags, "FLAGS after the back-pressure blocks");
  endtask

  // REGISTER PORT
  task automatic test_registers();
    logic [7:0] unmapped [$];
    int slot [2];
    int block [2];
    int tag [2];
    beat_t first[$];
    beat_t second[$];

    // Reset values, read in the first cycle after both resets
    link_fill_pct = 20;
    reg_expect(ADDR_ID, 0, "ID after reset");
    reg_expect(ADDR_CONTROL, 0, "CONTROL after reset");
    reg_expect(ADDR_FORMAT, 0, "FORMAT after reset");
    reg_expect(ADDR_STATUS, 0, "STATUS after reset");
    reg_expect(ADDR_FLAGS, 0, "FLAGS after reset");

    // Unmapped addresses read zero and ignore writes.
    unmapped = '{8'h05, 8'h06, 8'h07, 8'h08, 8'h10, 8'h20, 8'h40, 8'h80, 8'h81, 8'h83, 8'h84, 8'hff};
    foreach (unmapped[index]) begin
      reg_write_word(unmapped[index], 32'hffff_ffff);
      reg_expect(unmapped[index], 0, "unmapped address");
    end
    reg_expect(ADDR_ID, 0, "ID after writes to unmapped addresses");
    reg_expect(ADDR_CONTROL, 0, "CONTROL after writes to unmapped addresses");
    reg_expect(ADDR_FORMAT, 0, "FORMAT after writes to unmapped addresses");
    reg_expect(ADDR_FLAGS, 0, "FLAGS after writes to unmapped addresses");

    // Beats for the reset id are not kept while VALID is clear.
    case_slot("workload_0", slot[0]);
    case_slot("workload_1", slot[1]);
    macro_id = 9'd0;
    tag[0] = build_load(slot[0], 1'b0, 1'b0, 0, 10, 0, -1);
    send_load();
    wait_sent(tag[0]);
    reg_expect(ADDR_STATUS, 0, "STATUS after beats for id 0 with VALID clear");
    reg_expect(ADDR_FLAGS, 0, "FLAGS after beats for id 0 with VALID clear");

    // Field masks, with the link quiet because the ID changes
    link_fill_pct = 0;
    wait_link_idle();
    reg_write_word(ADDR_ID, 32'hffff_ffff);
    reg_expect(ADDR_ID, ID_VALID | 32'h1ff, "ID after writing all ones");
    reg_write_word(ADDR_ID, 32'h7fff_fe00);
    reg_expect(ADDR_ID, ID_VALID, "ID after writing id 0 with VALID clear in the data");
    reg_write_word(ADDR_CONTROL, 32'hffff_fffe);
    reg_expect(ADDR_CONTROL, 0, "CONTROL after writing RUN clear");
    reg_write_word(ADDR_CONTROL, 32'hffff_ffff);
    reg_expect(ADDR_CONTROL, 1, "CONTROL after writing all ones");
    reg_write_word(ADDR_CONTROL, 0);
    reg_write_word(ADDR_FORMAT, 32'hffff_ff6c);
    reg_expect(ADDR_FORMAT, 32'h6c, "FORMAT after writing 6c");
    reg_write_word(ADDR_FORMAT, 32'hffff_ff93);
    reg_expect(ADDR_FORMAT, 32'h93, "FORMAT after writing 93");
    reg_write_word(ADDR_FORMAT, 32'hffff_ffff);
    reg_expect(ADDR_FORMAT, 32'hff, "FORMAT after writing all ones");
    reg_write_word(ADDR_STATUS, 32'hffff_ffff);
    reg_expect(ADDR_STATUS, 0, "STATUS after a write");
    reg_write_word(ADDR_FLAGS, 32'hffff_ffff);
    reg_expect(ADDR_FLAGS, 0, "FLAGS after writing ones to clear flags");

    // Buffer states while loading
    macro_id = 9'h1c3;
    setup_macro(both_formats(slot[0]), 1'b0);
    link_fill_pct = 20;
    tag[0] = build_load(slot[0], 1'b0, 1'b1, 2, 10, 5, -1);
    first = load_beats;
    tag[1] = build_load(slot[1], 1'b1, 1'b1, 2, 10, 5, -1);
    second = load_beats;
    for (int index = 0; index < 40; index++)
      link_queue.push_back(first[index]);
    wait_link_idle();
    reg_expect(ADDR_STATUS, status_word(LOADING, EMPTY, 0), "STATUS with buffer 0 loading");
    for (int index = 40; index < first.size(); index++) begin
      link_queue.push_back(first[index]);
      if (index < 200)
        link_queue.push_back(second[index - 40]);
    end
    wait_sent(tag[0]);
    wait_link_idle();
    reg_expect(ADDR_STATUS, status_word(FULL, LOADING, 0), "STATUS with buffer 0 full and buffer 1 loading");
    for (int index = 160; index < second.size(); index++)
      link_queue.push_back(second[index]);
    wait_sent(tag[1]);
    reg_expect(ADDR_STATUS, status_word(FULL, FULL, 0), "STATUS with both buffers full");

    // OVERRUN is sticky, and only a one clears it.
    send_overrun_beats(1'b1, 1);
    wait_link_idle();
    reg_expect(ADDR_FLAGS, FLAG_OVERRUN, "FLAGS after a beat to a full buffer");
    reg_write_word(ADDR_FLAGS, 32'h0f);
    reg_expect(ADDR_FLAGS, FLAG_OVERRUN, "FLAGS after writing ones to the arithmetic flags");
    reg_write_word(ADDR_FLAGS, 0);
    reg_expect(ADDR_FLAGS, FLAG_OVERRUN, "FLAGS after writing zero");
    reg_write_word(ADDR_FLAGS, FLAG_OVERRUN);
    reg_expect(ADDR_FLAGS, 0, "FLAGS after clearing OVERRUN");

    // Computing, and the buffer to be computed next
    ready_pct = 100;
    block[0] = expect_block(slot[0]);
    block[1] = expect_block(slot[1]);
    reg_write_word(ADDR_CONTROL, 1);
    reg_expect(ADDR_STATUS, status_word(COMPUTING, FULL, 1), "STATUS with buffer 0 computing");
    wait_offered(block[0]);
    reg_expect(ADDR_STATUS, status_word(EMPTY, COMPUTING, 0), "STATUS with buffer 1 computing");
    wait_blocks(block[1] + 1);
    reg_expect(ADDR_STATUS, status_word(EMPTY, EMPTY, 0), "STATUS after both blocks");
    check_flags(case_flags(slot[0]) | case_flags(slot[1]), "FLAGS after both blocks");
  endtask

  // RESULT HALF HELD
  // Block 0 waits on the port while block 1 computes into the other half, and
  // the host refills buffer 0 with block 2. The port then takes 63 beats and
  // holds the last one, so block 2 must still be waiting full: its start needs
  // the half that block 0 occupies until that beat has been taken.
  task automatic test_result_hold();
    string names [3];
    int slot [3];
    int block [3];
    int tag;
    int waited;
    beat_t first[$];
    logic [31:0] format;
    logic [31:0] flags;

    names = '{"wide_exponent", "fmt_e4m3_e5m2", "cancel"};
    for (int index = 0; index < 3; index++)
      case_slot(names[index], slot[index]);
    if (case_format(slot[2]) != case_format(slot[0]))
      fail("blocks 0 and 2 of the result hold differ in format");
    link_fill_pct = 30;
    ready_pct = 0;
    format = buffer_format(slot[0], 1'b0) | buffer_format(slot[1], 1'b1);
    setup_macro(format, 1'b0);
    tag = build_load(slot[0], 1'b0, 1'b1, 2, 5, 5, -1);
    first = load_beats;
    void'(build_load(slot[1], 1'b1, 1'b1, 2, 5, 5, -1));
    send_interleaved(first);
    wait_link_idle();
    block[0] = expect_block(slot[0]);
    block[1] = expect_block(slot[1]);
    reg_write_word(ADDR_CONTROL, 1);

    // Refill buffer 0 once block 0 has read it out
    wait_offered(block[0]);
    tag = build_load(slot[2], 1'b0, 1'b1, 2, 5, 5, -1);
    send_load();
    block[2] = expect_block(slot[2]);
    wait_sent(tag);
    repeat (400)
      @(negedge clk);
    reg_expect(ADDR_STATUS, status_word(FULL, EMPTY, 0), "STATUS with block 2 waiting and res_ready low");
    if (transfers != 0)
      fail($sformatf("%0d result beats taken while res_ready was low", transfers));

    // Take all but the last beat of block 0
    transfer_limit = 63;
    ready_pct = 100;
    waited = 0;
    while (transfers < 63 && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (transfers != 63)
      fail($sformatf("%0d beats of block 0 taken, expected 63", transfers));
    for (int index = 0; index < 8; index++)
      reg_expect(ADDR_STATUS, status_word(FULL, EMPTY, 0), "STATUS with the last beat of block 0 held");
    if (blocks_done != 0 || block_offered[block[2]])
      fail("block 0 was not held at its last beat");

    // Release the last beat
    transfer_limit = -1;
    ready_pct = 70;
    while (blocks_done == 0)
      @(negedge clk);
    reg_expect(ADDR_STATUS, status_word(COMPUTING, EMPTY, 1), "STATUS after the last beat of block 0 was taken");
    wait_blocks(block[2] + 1);
    waited = block_offer_cycle[block[2]] - block_last_cycle[block[0]];
    if (waited <= FIRST_RESULT)
      fail($sformatf("block 2 offered its first beat %0d cycles after the last beat of block 0 was taken, expected more than %0d",
                     waited, FIRST_RESULT));
    flags = case_flags(slot[0]) | case_flags(slot[1]) | case_flags(slot[2]);
    check_flags(flags, "FLAGS after the held blocks");
  endtask

  // FORMATS OF EACH BUFFER
  // Two blocks of different formats are loaded with RUN clear, and one FORMAT
  // write sets both buffers. Then FORMAT is rewritten while a block computes:
  // that block keeps its codes, and the next block of each buffer takes the
  // new ones.
  task automatic test_buffer_formats();
    string names [3];
    int slot [3];
    int block;
    int tag;
    beat_t first[$];
    logic [31:0] flags;

    names = '{"fmt_bf16_e4m3", "fmt_e4m3_e5m2", "fmt_e5m2_bf16"};
    for (int index = 0; index < 3; index++)
      case_slot(names[index], slot[index]);
    for (int index = 0; index < 3; index++)
      if (case_format(slot[index]) == case_format(slot[(index + 1) % 3]))
        fail("the buffer format cases share a format");
    link_fill_pct = 20;
    ready_pct = 80;

    // Both buffers set by one write
    setup_macro(0, 1'b0);
    tag = build_load(slot[0], 1'b0, 1'b1, 2, 10, 5, -1);
    first = load_beats;
    void'(build_load(slot[1], 1'b1, 1'b1, 2, 10, 5, -1));
    send_interleaved(first);
    wait_link_idle();
    reg_expect(ADDR_STATUS, status_word(FULL, FULL, 0), "STATUS with both buffers loaded");
    reg_write_word(ADDR_FORMAT, buffer_format(slot[0], 1'b0) | buffer_format(slot[1], 1'b1));
    void'(expect_block(slot[0]));
    block = expect_block(slot[1]);
    reg_write_word(ADDR_CONTROL, 1);
    wait_blocks(block + 1);
    flags = case_flags(slot[0]) | case_flags(slot[1]);
    check_flags(flags, $sformatf("FLAGS after %s and %s", names[0], names[1]));

    // Buffer 1's fields keep the last pair's codes until buffer 0's block has
    // started, and buffer 0's are then rewritten for its next block.
    reg_write_word(ADDR_CONTROL, 0);
    tag = build_load(slot[2], 1'b0, 1'b1, 2, 10, 5, -1);
    first = load_beats;
    void'(build_load(slot[0], 1'b1, 1'b1, 2, 10, 5, -1));
    send_interleaved(first);
    wait_link_idle();
    reg_write_word(ADDR_FORMAT, buffer_format(slot[2], 1'b0) | buffer_format(slot[1], 1'b1));
    void'(expect_block(slot[2]));
    void'(expect_block(slot[0]));
    reg_write_word(ADDR_CONTROL, 1);
    reg_write_word(ADDR_FORMAT, buffer_format(slot[1], 1'b0) | buffer_format(slot[0], 1'b1));
    reg_expect(ADDR_STATUS, status_word(COMPUTING, FULL, 1), $sformatf("STATUS after FORMAT was written under %s", names[2]));

    // The next block of buffer 0 takes the rewritten codes.
    wait_offered(block + 1);
    tag = build_load(slot[1], 1'b0, 1'b1, 2, 10, 5, -1);
    send_load();
    block = expect_block(slot[1]);
    wait_blocks(block + 1);
    flags = case_flags(slot[0]) | case_flags(slot[1]) | case_flags(slot[2]);
    check_flags(flags, "FLAGS after the buffer format blocks");
  endtask

  // FILL ORDER
  task automatic send_beats(input beat_t beats[$], input int from, input int to);
    for (int index = from; index < to && index < beats.size(); index++)
      link_queue.push_back(beats[index]);
  endtask

  task automatic test_fill_order();
    int slot [4];
    int block;
    int tag [2];
    beat_t first[$];
    beat_t second[$];
    logic [31:0] flags;

    for (int index = 0; index < 4; index++)
      case_slot($sformatf("workload_%0d", index), slot[index]);
    link_fill_pct = 20;
    ready_pct = 90;
    setup_macro(both_formats(slot[0]), 1'b0);
    reg_expect(ADDR_STATUS, status_word(EMPTY, EMPTY, 0), "STATUS after reset");

    // Buffer 1 fills first after reset
    tag[1] = build_load(slot[0], 1'b1, 1'b1, 2, 10, 5, -1);
    first = load_beats;
    tag[0] = build_load(slot[1], 1'b0, 1'b1, 2, 10, 5, -1);
    second = load_beats;
    for (int index = 0; index < first.size(); index++) begin
      link_queue.push_back(first[index]);
      if (index < 200)
        link_queue.push_back(second[index]);
    end
    wait_sent(tag[1]);
    wait_link_idle();
    reg_expect(ADDR_STATUS, status_word(LOADING, FULL, 1), "STATUS with buffer 1 full and buffer 0 loading");
    send_beats(second, 200, second.size());
    wait_sent(tag[0]);
    reg_expect(ADDR_STATUS, status_word(FULL, FULL, 1), "STATUS with buffer 1 filled ahead of buffer 0");
    block = expect_block(slot[0]);
    void'(expect_block(slot[1]));
    reg_write_word(ADDR_CONTROL, 1);
    reg_expect(ADDR_STATUS, status_word(FULL, COMPUTING, 0), "STATUS with buffer 1 computing and buffer 0 full");
    wait_offered(block);
    reg_expect(ADDR_STATUS, status_word(COMPUTING, EMPTY, 1), "STATUS with buffer 0 computing after buffer 1");
    wait_blocks(block + 2);
    reg_expect(ADDR_STATUS, status_word(EMPTY, EMPTY, 1), "STATUS after buffer 1 and buffer 0");

    // Buffer 1 alone, with RUN set
    tag[1] = build_load(slot[2], 1'b1, 1'b1, 2, 10, 5, -1);
    send_load();
    block = expect_block(slot[2]);
    wait_sent(tag[1]);
    reg_expect(ADDR_STATUS, status_word(EMPTY, COMPUTING, 0), "STATUS with buffer 1 computing alone");
    wait_blocks(block + 1);
    reg_expect(ADDR_STATUS, status_word(EMPTY, EMPTY, 0), "STATUS after buffer 1 alone");

    // Buffer 1 again, with RUN clear, so STATUS[4] turns to the full buffer
    reg_write_word(ADDR_CONTROL, 0);
    tag[1] = build_load(slot[3], 1'b1, 1'b1, 2, 10, 5, -1);
    send_load();
    wait_sent(tag[1]);
    reg_expect(ADDR_STATUS, status_word(EMPTY, FULL, 1), "STATUS with buffer 1 full and buffer 0 empty");
    block = expect_block(slot[3]);
    reg_write_word(ADDR_CONTROL, 1);
    wait_blocks(block + 1);
    reg_expect(ADDR_STATUS, status_word(EMPTY, EMPTY, 0), "STATUS after buffer 1 twice");

    // Buffer 1 runs while buffer 0 is still loading.
    tag[0] = build_load(slot[1], 1'b0, 1'b1, 2, 10, 5, -1);
    first = load_beats;
    send_beats(first, 0, 300);
    tag[1] = build_load(slot[0], 1'b1, 1'b1, 2, 10, 5, -1);
    send_load();
    block = expect_block(slot[0]);
    wait_sent(tag[1]);
    reg_expect(ADDR_STATUS, status_word(LOADING, COMPUTING, 0), "STATUS with buffer 1 computing and buffer 0 loading");
    send_beats(first, 300, first.size());
    void'(expect_block(slot[1]));
    wait_blocks(block + 2);
    reg_expect(ADDR_STATUS, status_word(EMPTY, EMPTY, 1), "STATUS after the last fill order blocks");

    flags = 0;
    for (int index = 0; index < 4; index++)
      flags |= case_flags(slot[index]);
    check_flags(flags, "FLAGS after the fill order blocks");
  endtask

  // WATCHDOG
  // The limit is counted in core cycles, with room for register accesses,
  // which follow reg_clk whatever the core clock is.
  initial begin
    int limit_cycles;
    real limit_ns;
    if (!$value$plusargs("watchdog_cycles=%d", limit_cycles))
      limit_cycles = 40000;
    #1;
    limit_ns = limit_cycles * period_ns + 40000.0;
    #(limit_ns);
    fail($sformatf("watchdog: the run did not end within %0.0f ns", limit_ns));
    $finish;
  end

  // MAIN
  initial begin
    string test;
    int unsigned seed;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if ($value$plusargs("seed=%d", seed))
      random_state = seed * 32'h9e37_79b9 + 32'h2545_f491;
    if (random_state == 0)
      random_state = 32'h2545_f491;
    void'($value$plusargs("cases=%s", case_dir));
    last_beat = '{valid: 1'b0, id: '0, operand: 1'b0, buffer: 1'b0, index: '0, data: '0, tag: 0};
    start_resets();
    $display("test %s, clk period %0.3f ns", test, period_ns);
    case (test)
      "workload":     test_workload();
      "formats":      test_cases(1'b1);
      "numerics":     test_cases(1'b0);
      "reset_core":   test_core_reset();
      "reset_reg":    test_reg_reset();
      "overrun":      test_overrun();
      "backpressure": test_backpressure();
      "registers":    test_registers();
      "result_hold":  test_result_hold();
      "buffer_formats": test_buffer_formats();
      "fill_order":   test_fill_order();
      default:        fail($sformatf("unknown test %s", test));
    endcase

    repeat (20)
      @(negedge clk);
    if (blocks_done != blocks_expected)
      fail($sformatf("%0d blocks expected, %0d returned", blocks_expected, blocks_done));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
