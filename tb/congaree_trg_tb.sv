`timescale 1ns/1ps

module congaree_trg_tb;

  localparam int MaxFrames = 4096;
  localparam int MaxWords = 2048;
  localparam int MaxConfig = 4096;
  localparam int MaxFailures = 20;
  localparam int AckTimeout = 64;
  localparam int IdleTimeout = 40;
  localparam int Latency = 49;
  localparam int TrackInterval = 40;
  localparam real RegPeriod = 50.0;
  localparam real RegPhase = 3.7;
  localparam real Skew = 1.0;

  localparam logic [15:0] Control = 16'h0000;
  localparam logic [15:0] Status = 16'h0001;
  localparam logic [15:0] AltSelect = 16'h0002;
  localparam logic [15:0] Frames = 16'h0008;
  localparam logic [15:0] Misaligned = 16'h0009;
  localparam logic [15:0] Tracks = 16'h000A;
  localparam logic [15:0] LrTable = 16'h1000;
  localparam logic [15:0] Weight = 16'h2000;

  // ports
  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;
  logic [4:0] hit_valid;
  logic [63:0] hit_data [5];
  logic track_valid;
  logic [63:0] track_word;
  logic reg_req;
  logic reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  congaree_trg dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .hit0_valid(hit_valid[0]),
    .hit0_data(hit_data[0]),
    .hit1_valid(hit_valid[1]),
    .hit1_data(hit_data[1]),
    .hit2_valid(hit_valid[2]),
    .hit2_data(hit_data[2]),
    .hit3_valid(hit_valid[3]),
    .hit3_data(hit_data[3]),
    .hit4_valid(hit_valid[4]),
    .hit4_data(hit_data[4]),
    .track_valid(track_valid),
    .track_word(track_word),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  real clk_period;

  initial begin
    clk = 1'b0;
    reg_clk = 1'b0;
    clk_period = 12.578;
    void'($value$plusargs("period_ns=%f", clk_period));
    fork
      forever begin
        #(clk_period / 2.0);
        clk = ~clk;
      end
      begin
        #(RegPhase);
        forever begin
          reg_clk = ~reg_clk;
          #(RegPeriod / 2.0);
        end
      end
    join
  end

  int unsigned cycle;
  int unsigned reg_cycle;

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge reg_clk) reg_cycle <= reg_cycle + 1;

  task automatic clk_tick();
    @(posedge clk);
    #(Skew);
  endtask

  task automatic clk_ticks(int count);
    repeat (count) clk_tick();
  endtask

  task automatic reg_tick();
    @(posedge reg_clk);
    #(Skew);
  endtask

  task automatic reg_ticks(int count);
    repeat (count) reg_tick();
  endtask

  task automatic wait_cycle(int unsigned target);
    while (cycle < target) clk_tick();
  endtask

  // clk cycle count at a later tick, from the edge times
  function automatic int unsigned cycle_at(real when);
    return int'($floor(when / clk_period + 0.5));
  endfunction

  // failures
  string test_name;
  int failures;

  task automatic finish_run();
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d checks failed", test_name, failures);
    $finish;
  endtask

  function automatic void fail(string message);
    failures++;
    if (failures <= MaxFailures) $display("BENCH FAIL %s at %0.1f ns, cycle %0d: %s", test_name, $realtime, cycle, message);
    if (failures == MaxFailures) begin
      $display("BENCH FAIL %s: stopped after %0d failures", test_name, failures);
      $finish;
    end
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition) fail(message);
  endfunction

  // noise for idle beats, junk bus fields and random test data
  int unsigned noise_count;

  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] x;
    x = value ^ 64'h9E37_79B9_7F4A_7C15;
    x = x ^ (x >> 33);
    x = x * 64'hFF51_AFD7_ED55_8CCD;
    x = x ^ (x >> 33);
    x = x * 64'hC4CE_B9FE_1A85_EC53;
    x = x ^ (x >> 33);
    return x;
  endfunction

  function automatic logic [63:0] noise64();
    noise_count++;
    return mix64({32'h5EED_0000, noise_count});
  endfunction

  function automatic logic [31:0] noise32();
    logic [63:0] x;
    x = noise64();
    return x[31:0];
  endfunction

  // case files
  logic [47:0] config_mem [0:MaxConfig];
  logic [1311:0] frame_mem [0:MaxFrames];
  logic [95:0] word_mem [0:MaxWords];
  logic [31:0] counter_mem [0:7];
  int config_count;
  int frame_count;
  int word_count;
  string case_name;

  function automatic bit file_present(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("missing case file %s", path));
      return 0;
    end
    $fclose(fd);
    return 1;
  endfunction

  task automatic read_config(string path);
    config_count = 0;
    for (int i = 0; i <= MaxConfig; i++) config_mem[i] = '1;
    if (!file_present(path)) return;
    $readmemh(path, config_mem);
    if (config_mem[0] == '1 || config_mem[0] == 0 || config_mem[0] > MaxConfig) begin
      fail($sformatf("%s: bad entry count %0h", path, config_mem[0]));
      return;
    end
    config_count = int'(config_mem[0]);
    for (int i = 1; i <= config_count; i++) begin
      logic [15:0] addr;
      addr = config_mem[i][47:32];
      if (config_mem[i] == '1) begin
        fail($sformatf("%s: entry %0d missing", path, i));
        config_count = 0;
        return;
      end
      if (!(addr >= AltSelect && addr <= AltSelect + 4) && !(addr >= LrTable && addr < LrTable + 16'h0500)
          && !(addr >= Weight && addr < Weight + 16'h0400)) begin
        fail($sformatf("%s: entry %0d writes address %04h, not an ALT_SELECT, table or weight word", path, i, addr));
        config_count = 0;
        return;
      end
    end
    if (config_count < MaxConfig && config_mem[config_count + 1] != '1)
      fail($sformatf("%s: more entries than the count %0d", path, config_count));
  endtask

  task automatic read_frames(string path);
    frame_count = 0;
    for (int i = 0; i <= MaxFrames; i++) frame_mem[i] = '1;
    if (!file_present(path)) return;
    $readmemh(path, frame_mem);
    if (frame_mem[0] == '1 || frame_mem[0] == 0 || frame_mem[0] > MaxFrames) begin
      fail($sformatf("%s: bad entry count", path));
      return;
    end
    frame_count = int'(frame_mem[0]);
    for (int i = 1; i <= frame_count; i++) begin
      if (frame_mem[i] == '1) begin
        fail($sformatf("%s: entry %0d missing", path, i));
        frame_count = 0;
        return;
      end
    end
    if (frame_count < MaxFrames && frame_mem[frame_count + 1] != '1)
      fail($sformatf("%s: more entries than the count %0d", path, frame_count));
    if (frame_cycle(0) != 0) fail($sformatf("%s: first frame at cycle %0d, not 0", path, frame_cycle(0)));
    for (int i = 1; i < frame_count; i++) begin
      int unsigned step;
      step = frame_cycle(i) - frame_cycle(i - 1);
      if (frame_cycle(i) <= frame_cycle(i - 1) || (step != 4 && step < 8)) begin
        fail($sformatf("%s: frame %0d at cycle %0d after %0d, neither back to back nor a gap of 4", path, i,
                       frame_cycle(i), frame_cycle(i - 1)));
        frame_count = 0;
        return;
      end
    end
  endtask

  task automatic read_words(string path);
    word_count = 0;
    for (int i = 0; i <= MaxWords; i++) word_mem[i] = '1;
    if (!file_present(path)) return;
    $readmemh(path, word_mem);
    if (word_mem[0] == '1 || word_mem[0] > MaxWords) begin
      fail($sformatf("%s: bad entry count", path));
      return;
    end
    word_count = int'(word_mem[0]);
    for (int i = 1; i <= word_count; i++) begin
      if (word_mem[i] == '1) begin
        fail($sformatf("%s: entry %0d missing", path, i));
        word_count = 0;
        return;
      end
      if (word_index(i - 1) >= frame_count || (i > 1 && word_index(i - 1) <= word_index(i - 2))) begin
        fail($sformatf("%s: entry %0d names frame %0d, out of order or beyond the frames", path, i, word_index(i - 1)));
        word_count = 0;
        return;
      end
    end
    if (word_count < MaxWords && word_mem[word_count + 1] != '1)
      fail($sformatf("%s: more entries than the count %0d", path, word_count));
  endtask

  task automatic read_counters(string path);
    for (int i = 0; i < 8; i++) counter_mem[i] = '1;
    if (!file_present(path)) return;
    $readmemh(path, counter_mem);
    if (counter_mem[0] != 6) fail($sformatf("%s: count %0h, not 6", path, counter_mem[0]));
    for (int i = 1; i <= 6; i++) begin
      check(counter_mem[i] != '1, $sformatf("%s: entry %0d missing", path, i));
      check(counter_mem[i] <= 32'hFFFF, $sformatf("%s: entry %0d beyond 16 bits", path, i));
    end
    check(counter_mem[7] == '1, $sformatf("%s: more than 6 entries", path));
  endtask

  task automatic read_case(string name, bit traffic);
    string dir;
    case_name = name;
    dir = {"tests/cases/", name, "/"};
    read_config({dir, "config.hex"});
    frame_count = 0;
    word_count = 0;
    if (traffic) begin
      read_frames({dir, "frames.hex"});
      read_words({dir, "expected.hex"});
      read_counters({dir, "counters.hex"});
    end
  endtask

  function automatic int unsigned frame_cycle(int index);
    return frame_mem[index + 1][1311:1280];
  endfunction

  function automatic logic [63:0] frame_beat(int index, int stream, int beat);
    return frame_mem[index + 1][256 * stream + 64 * beat +: 64];
  endfunction

  function automatic int word_index(int index);
    return int'(word_mem[index + 1][95:64]);
  endfunction

  function automatic logic [63:0] word_value(int index);
    return word_mem[index + 1][63:0];
  endfunction

  function automatic logic [31:0] case_counter(int index);
    return counter_mem[index + 1];
  endfunction

  // stream driver
  typedef struct packed {
    logic [4:0] valid;
    logic [4:0][63:0] data;
  } beat_t;

  beat_t stim [int unsigned];
  int unsigned filler_from;
  int unsigned filler_to;
  bit filler_empty;

  function automatic beat_t filler_beat(int unsigned at, int unsigned from, bit empty);
    beat_t beat;
    int unsigned position;
    position = (at - from) % 4;
    beat.valid = 5'h1F;
    for (int s = 0; s < 5; s++) begin
      beat.data[s] = mix64({at, 32'(s) ^ 32'h0F11_0000});
      if (empty && position < 2) beat.data[s] = '0;
    end
    return beat;
  endfunction

  // a stream with valid low carries junk
  always begin
    beat_t beat;
    int unsigned now;
    clk_tick();
    now = cycle;
    if (stim.exists(now)) begin
      beat = stim[now];
      stim.delete(now);
    end else if (now >= filler_from && now < filler_to) begin
      beat = filler_beat(now, filler_from, filler_empty);
    end else begin
      beat.valid = '0;
    end
    hit_valid = beat.valid;
    for (int s = 0; s < 5; s++) hit_data[s] = beat.valid[s] ? beat.data[s] : mix64({now, 32'(s) ^ 32'hA5A5_0000});
  end

  function automatic void put_beat(int unsigned at, int stream, logic [63:0] data);
    beat_t beat;
    if (at <= cycle) fail($sformatf("stimulus for cycle %0d placed too late", at));
    if (stim.exists(at)) beat = stim[at];
    else beat.valid = '0;
    beat.valid[stream] = 1'b1;
    beat.data[stream] = data;
    stim[at] = beat;
  endfunction

  function automatic void put_random_frame(int unsigned at, int stream, logic [3:0] beats);
    for (int b = 0; b < 4; b++)
      if (beats[b]) put_beat(at + b, stream, noise64());
  endfunction

  // framing
  typedef enum int {
    ShortAll,
    ShortOne,
    Delay1,
    Delay2,
    Delay3,
    LoneBeat,
    LongStream,
    GapOneLead,
    GapAllLead,
    ShortAllLead,
    LoneFrame
  } disruption_t;

  localparam int DisruptionCount = 11;

  function automatic int disruption_length(disruption_t kind);
    case (kind)
      ShortAll: return 2;
      Delay1: return 5;
      Delay2: return 6;
      Delay3: return 7;
      LoneBeat: return 1;
      LongStream: return 6;
      default: return 4;
    endcase
  endfunction

  function automatic bit disruption_leads(disruption_t kind);
    return kind == GapOneLead || kind == GapAllLead || kind == ShortAllLead;
  endfunction

  // a disruption counts once, or twice when its valid beats reach two beat-3 slots
  function automatic int disruption_misaligned(disruption_t kind);
    case (kind)
      Delay1: return 2;
      Delay2: return 2;
      Delay3: return 2;
      LongStream: return 2;
      default: return 1;
    endcase
  endfunction

  function automatic void place_disruption(disruption_t kind, int unsigned at);
    case (kind)
      ShortAll: for (int s = 0; s < 5; s++) put_random_frame(at, s, 4'b0011);
      ShortOne: for (int s = 0; s < 5; s++) put_random_frame(at, s, s == 2 ? 4'b0111 : 4'b1111);
      Delay1: for (int s = 0; s < 5; s++) put_random_frame(s == 4 ? at + 1 : at, s, 4'b1111);
      Delay2: for (int s = 0; s < 5; s++) put_random_frame(s == 0 ? at + 2 : at, s, 4'b1111);
      Delay3: for (int s = 0; s < 5; s++) put_random_frame(s == 3 ? at + 3 : at, s, 4'b1111);
      LoneBeat: put_beat(at, 3, noise64());
      LoneFrame: put_random_frame(at, 2, 4'b1111);
      LongStream: begin
        put_random_frame(at, 4, 4'b1111);
        put_random_frame(at + 4, 4, 4'b0011);
      end
      GapOneLead: for (int s = 0; s < 5; s++) put_random_frame(at, s, s == 1 ? 4'b1101 : 4'b1111);
      GapAllLead: for (int s = 0; s < 5; s++) put_random_frame(at, s, 4'b1011);
      ShortAllLead: for (int s = 0; s < 5; s++) put_random_frame(at, s, 4'b0011);
      default: ;
    endcase
  endfunction

  // stimulus is placed by one process, for the same reason as the bus accesses
  int placement_kind;
  int unsigned placement_at;
  int placement_first;
  int placement_last;
  int unsigned placement_count;
  int unsigned placement_done;

  always begin
    wait (placement_count != placement_done);
    if (placement_kind < 0) begin
      for (int i = placement_first; i <= placement_last; i++)
        for (int b = 0; b < 4; b++)
          for (int s = 0; s < 5; s++) put_beat(placement_at + frame_cycle(i) + b, s, frame_beat(i, s, b));
    end else begin
      place_disruption(disruption_t'(placement_kind), placement_at);
    end
    placement_done++;
  end

  task automatic put_disruption(int kind, int unsigned at);
    placement_kind = kind;
    placement_at = at;
    placement_count++;
    wait (placement_done == placement_count);
  endtask

  // expected track words
  typedef struct {
    int unsigned at;
    int unsigned frame_at;
    logic [63:0] word;
    int index;
    bit optional;
    bit defer_frame;
  } expect_t;

  expect_t expected [$];
  bit judge_track;
  bit strict_interval;
  int unsigned words_seen;
  int unsigned last_word_at;
  bit have_last_word;
  int unsigned min_interval;
  int unsigned max_latency;
  int optional_hits;
  int optional_misses;
  logic [19:0] deferred_frames [$];

  function automatic void expect_word(expect_t entry);
    int position;
    position = expected.size();
    while (position > 0 && expected[position - 1].at > entry.at) position--;
    expected.insert(position, entry);
  endfunction

  function automatic void drop_expected(int index);
    if (expected[index].optional) optional_misses++;
    else fail($sformatf("no track word for frame %0d of %s in cycle %0d", expected[index].index, case_name,
                        expected[index].at));
  endfunction

  function automatic void check_track();
    int unsigned now;
    now = cycle;
    while (expected.size() > 0 && expected[0].at < now) begin
      drop_expected(0);
      void'(expected.pop_front());
    end
    if (track_valid === 1'b1) begin
      words_seen++;
      if (have_last_word) begin
        if (now - last_word_at < min_interval) min_interval = now - last_word_at;
        if (strict_interval && now - last_word_at != TrackInterval)
          fail($sformatf("track interval %0d cycles, expected %0d", now - last_word_at, TrackInterval));
      end
      have_last_word = 1;
      last_word_at = now;
      if (expected.size() > 0 && expected[0].at == now) begin
        logic [63:0] mask;
        mask = expected[0].defer_frame ? 64'h0000_0FFF_FFFF_FFFF : '1;
        if ((track_word & mask) !== (expected[0].word & mask))
          fail($sformatf("track word %016h for frame %0d of %s, expected %016h", track_word, expected[0].index,
                         case_name, expected[0].word));
        if (expected[0].defer_frame) deferred_frames.push_back(track_word[63:44]);
        if (now - expected[0].frame_at > max_latency) max_latency = now - expected[0].frame_at;
        if (expected[0].optional) optional_hits++;
        void'(expected.pop_front());
      end else if (expected.size() > 0 && track_word[43:0] == expected[0].word[43:0]) begin
        fail($sformatf("track word for frame %0d of %s at latency %0d, expected %0d", expected[0].index, case_name,
                       now - expected[0].frame_at, Latency));
        void'(expected.pop_front());
      end else begin
        fail($sformatf("unexpected track word %016h", track_word));
      end
    end else begin
      if (track_valid !== 1'b0) fail("track_valid unknown");
      if (track_word !== 64'd0) fail($sformatf("track_word %016h while track_valid is low", track_word));
      if (expected.size() > 0 && expected[0].at == now) begin
        drop_expected(0);
        void'(expected.pop_front());
      end
    end
  endfunction

  always begin
    clk_tick();
    if (judge_track) check_track();
  end

  // case playback
  int unsigned case_base;

  function automatic int unsigned frame_end(int unsigned base);
    return base + frame_cycle(frame_count - 1) + 4;
  endfunction

  function automatic int unsigned beat3_at(int unsigned base, int index);
    return base + frame_cycle(index) + 3;
  endfunction

  task automatic place_frames(int unsigned base, int first, int last);
    placement_kind = -1;
    placement_at = base;
    placement_first = first;
    placement_last = last;
    placement_count++;
    wait (placement_done == placement_count);
  endtask

  function automatic void place_words(int unsigned base, int unsigned frame_offset, bit optional, bit defer);
    for (int j = 0; j < word_count; j++) begin
      expect_t entry;
      entry.frame_at = beat3_at(base, word_index(j));
      entry.at = entry.frame_at + Latency;
      entry.word = word_value(j);
      entry.word[63:44] = entry.word[63:44] + 20'(frame_offset);
      entry.index = word_index(j);
      entry.optional = optional;
      entry.defer_frame = defer;
      expect_word(entry);
    end
  endfunction

  task automatic place_case(int unsigned base, int unsigned frame_offset);
    case_base = base;
    place_frames(base, 0, frame_count - 1);
    place_words(base, frame_offset, 0, 0);
  endtask

  function automatic int unsigned last_expected_at();
    if (expected.size() == 0) return 0;
    return expected[expected.size() - 1].at;
  endfunction

  task automatic wait_case_done(int unsigned base);
    int unsigned finish_at;
    finish_at = frame_end(base) + Latency + 12;
    if (last_expected_at() + 4 > finish_at) finish_at = last_expected_at() + 4;
    wait_cycle(finish_at);
    check(expected.size() == 0, $sformatf("%0d expected track words left over", expected.size()));
  endtask

  function automatic int frames_with_beat3_in(int unsigned base, int unsigned from, int unsigned to);
    int count;
    count = 0;
    for (int i = 0; i < frame_count; i++)
      if (beat3_at(base, i) >= from && beat3_at(base, i) < to) count++;
    return count;
  endfunction

  // register master
  bit judge_reg;
  int unsigned master_low_at;
  int unsigned access_req_cycle;
  int unsigned access_ack_cycle;
  logic [31:0] last_rdata;
  bit access_ok;

  // at_once raises the request at the current reg_clk tick
  task automatic bus_raise(bit write, logic [15:0] addr, logic [31:0] wdata, bit at_once = 0);
    int waited;
    if (!at_once) reg_tick();
    waited = 0;
    while (!(reg_ack === 1'b0 && master_low_at < reg_cycle)) begin
      if (reg_ack === 1'b0) master_low_at = reg_cycle;
      if (waited++ > AckTimeout) begin
        fail("reg_ack never seen low before an access");
        break;
      end
      reg_tick();
    end
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = write ? wdata : noise32();
    access_req_cycle = cycle;
  endtask

  task automatic bus_wait_ack(string what);
    int waited;
    waited = 0;
    access_ok = 0;
    do begin
      reg_tick();
      waited++;
    end while (reg_ack !== 1'b1 && waited < AckTimeout);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no acknowledge for %s", what));
      last_rdata = '0;
      return;
    end
    access_ok = 1;
    last_rdata = reg_rdata;
    access_ack_cycle = cycle;
  endtask

  task automatic bus_drop();
    logic [31:0] junk;
    junk = noise32();
    reg_req = 1'b0;
    reg_write = junk[0];
    reg_addr = junk[31:16];
    reg_wdata = noise32();
  endtask

  task automatic bus_wait_release(string what);
    int waited;
    waited = 0;
    do begin
      reg_tick();
      waited++;
    end while (reg_ack !== 1'b0 && waited < AckTimeout);
    if (reg_ack !== 1'b0) fail($sformatf("reg_ack stays high after %s", what));
    master_low_at = reg_cycle;
  endtask

  // one process runs every complete access, because the simulator copies a task into each place that calls it
  bit command_write;
  logic [15:0] command_addr;
  logic [31:0] command_wdata;
  bit command_at_once;
  logic [31:0] command_rdata;
  int unsigned command_count;
  int unsigned done_count;

  task automatic bus_access(bit write, logic [15:0] addr, logic [31:0] wdata, output logic [31:0] rdata,
                            input bit at_once = 0);
    command_write = write;
    command_addr = addr;
    command_wdata = wdata;
    command_at_once = at_once;
    command_count++;
    wait (done_count == command_count);
    rdata = command_rdata;
  endtask

  always begin
    string what;
    logic [31:0] rdata;
    wait (command_count != done_count);
    what = command_write ? $sformatf("write %08h to %04h", command_wdata, command_addr)
                         : $sformatf("read of %04h", command_addr);
    bus_raise(command_write, command_addr, command_wdata, command_at_once);
    bus_wait_ack(what);
    rdata = last_rdata;
    bus_drop();
    if (access_ok) begin
      if (command_write && rdata !== 32'd0) fail($sformatf("reg_rdata %08h for the %s, expected 0", rdata, what));
      bus_wait_release(what);
    end
    command_rdata = rdata;
    done_count++;
  end

  task automatic write_reg(logic [15:0] addr, logic [31:0] data, bit at_once = 0);
    logic [31:0] ignored;
    bus_access(1, addr, data, ignored, at_once);
  endtask

  task automatic read_reg(logic [15:0] addr, output logic [31:0] data);
    bus_access(0, addr, '0, data);
  endtask

  task automatic expect_reg(logic [15:0] addr, logic [31:0] value, string what);
    logic [31:0] data;
    read_reg(addr, data);
    if (access_ok && data !== value) fail($sformatf("%s: read %08h from %04h, expected %08h", what, data, addr, value));
  endtask

  // idle_bit -1 leaves STATUS bit 0 unchecked
  task automatic expect_error(int idle_bit, string what);
    logic [31:0] data;
    read_reg(Status, data);
    if (data[31:2] != 0 || data[1] !== 1'b1 || (idle_bit >= 0 && data[0] !== idle_bit[0]))
      fail($sformatf("%s: STATUS %08h, expected the access error set", what, data));
    write_reg(Status, 32'h2);
    read_reg(Status, data);
    if (data[31:1] != 0 || (idle_bit >= 0 && data[0] !== idle_bit[0]))
      fail($sformatf("%s: STATUS %08h after clearing the error", what, data));
  endtask

  task automatic wait_idle(string what);
    logic [31:0] data;
    for (int i = 0; i < IdleTimeout; i++) begin
      read_reg(Status, data);
      if (data[0] === 1'b1) begin
        if (data !== 32'h1) fail($sformatf("%s: STATUS %08h when idle", what, data));
        return;
      end
    end
    fail($sformatf("%s: STATUS.idle never rose", what));
  endtask

  // register port protocol
  logic bus_req_at_edge;
  logic bus_prev_ack;
  logic [31:0] bus_prev_rdata;
  bit bus_served;
  bit bus_rdata_known;
  bit bus_in_reset;

  // access time from the cycle in which reg_req rises to the cycle in which reg_ack is seen low. Only an
  // access that follows a completed one with no reset since, and whose master drops reg_req as soon as it
  // sees reg_ack, is timed, because the first access after a reset may be delayed
  localparam int AccessMin = 10;
  localparam int AccessMax = 11;
  logic bus_prev_req;
  bit bus_timed;
  bit bus_settled;
  int unsigned bus_req_rise;
  int unsigned bus_ack_rise;
  int unsigned bus_req_fall;
  int access_times [AccessMax + 1];

  always @(negedge rst_n) begin
    bus_timed = 0;
    bus_settled = 0;
  end

  function automatic void check_bus();
    bit rise;
    bit fall;
    if (reg_ack !== 1'b0 && reg_ack !== 1'b1) fail("reg_ack unknown");
    if (reg_rst_n !== 1'b1) begin
      if (reg_ack !== 1'b0) fail("reg_ack high while reg_rst_n is asserted");
      if (reg_rdata !== 32'h0) fail($sformatf("reg_rdata %08h while reg_rst_n is asserted", reg_rdata));
      bus_in_reset = 1;
      bus_served = 0;
      bus_timed = 0;
      bus_settled = 0;
      bus_prev_req = bus_req_at_edge;
      bus_prev_ack = reg_ack;
      bus_prev_rdata = reg_rdata;
      return;
    end
    if (bus_in_reset) begin
      bus_in_reset = 0;
      bus_rdata_known = 1;
      bus_served = 0;
      bus_prev_req = bus_req_at_edge;
      bus_prev_ack = reg_ack;
      bus_prev_rdata = reg_rdata;
      if (reg_ack !== 1'b0) fail("reg_ack high right after reg_rst_n");
      return;
    end
    rise = reg_ack && !bus_prev_ack;
    fall = !reg_ack && bus_prev_ack;
    if (rise) begin
      if (!bus_req_at_edge) fail("reg_ack rose with no request");
      else if (bus_served) fail("second acknowledge for one request");
      bus_served = 1;
    end
    if (fall && bus_req_at_edge) fail("reg_ack fell while reg_req was high");

    // access time
    if (bus_req_at_edge && !bus_prev_req) begin
      bus_req_rise = reg_cycle;
      bus_timed = bus_settled && rst_n === 1'b1;
    end
    if (rise) bus_ack_rise = reg_cycle;
    if (!bus_req_at_edge && bus_prev_req) bus_req_fall = reg_cycle;
    if (fall && bus_timed && bus_req_fall == bus_ack_rise + 1) begin
      int unsigned taken;
      taken = reg_cycle - bus_req_rise + 1;
      if (taken < AccessMin || taken > AccessMax)
        fail($sformatf("access took %0d reg_clk cycles to reg_ack low, expected %0d to %0d", taken, AccessMin, AccessMax));
      else access_times[taken]++;
    end
    if (fall) begin
      bus_settled = rst_n === 1'b1;
      bus_timed = 0;
    end
    bus_prev_req = bus_req_at_edge;
    if (!bus_req_at_edge) bus_served = 0;
    if (!rise && bus_rdata_known && reg_rdata !== bus_prev_rdata)
      fail($sformatf("reg_rdata changed from %08h to %08h with no acknowledge", bus_prev_rdata, reg_rdata));
    if (rise) bus_rdata_known = 1;
    bus_prev_ack = reg_ack;
    bus_prev_rdata = reg_rdata;
  endfunction

  always begin
    @(posedge reg_clk);
    bus_req_at_edge = reg_req;
    #(Skew);
    if (judge_reg) check_bus();
  end

  // shadow of the loaded configuration
  logic [31:0] table_shadow [5][256];
  logic [31:0] weight_shadow [2][512];
  logic [15:0] alt_shadow [5];
  bit table_loaded [5][256];
  bit weight_loaded [2][512];

  function automatic void shadow_write(logic [15:0] addr, logic [31:0] data);
    if (addr >= AltSelect && addr <= AltSelect + 4) alt_shadow[addr - AltSelect] = data[15:0];
    else if (addr >= LrTable && addr < LrTable + 16'h0500) begin
      table_shadow[(addr - LrTable) >> 8][addr[7:0]] = data;
      table_loaded[(addr - LrTable) >> 8][addr[7:0]] = 1;
    end else if (addr >= Weight && addr < Weight + 16'h0400) begin
      weight_shadow[(addr - Weight) >> 9][addr[8:0]] = data;
      weight_loaded[(addr - Weight) >> 9][addr[8:0]] = 1;
    end
  endfunction

  function automatic logic [15:0] table_addr(int table_index, int word);
    return LrTable + 16'(table_index * 256 + word);
  endfunction

  function automatic logic [15:0] weight_addr(int macro, int word);
    return Weight + 16'(macro * 512 + word);
  endfunction

  task automatic load_config(bit alt_too);
    for (int i = 1; i <= config_count; i++) begin
      logic [15:0] addr;
      addr = config_mem[i][47:32];
      if (!alt_too && addr >= AltSelect && addr <= AltSelect + 4) continue;
      write_reg(addr, config_mem[i][31:0]);
      shadow_write(addr, config_mem[i][31:0]);
    end
  endtask

  // rst_n clears ALT_SELECT, so the case's own values are written again
  task automatic load_alt_select();
    for (int i = 1; i <= config_count; i++) begin
      logic [15:0] addr;
      addr = config_mem[i][47:32];
      if (addr >= AltSelect && addr <= AltSelect + 4) begin
        write_reg(addr, config_mem[i][31:0]);
        shadow_write(addr, config_mem[i][31:0]);
      end
    end
  endtask

  // a spread of loaded table and weight words for spot checks
  typedef struct {
    logic [15:0] addr;
    logic [31:0] data;
  } word_t;

  word_t known [$];

  function automatic void collect_known(int count);
    int step;
    known.delete();
    for (int t = 0; t < 5; t++)
      for (int w = 0; w < 256; w++)
        if (table_loaded[t][w]) known.push_back('{table_addr(t, w), table_shadow[t][w]});
    for (int m = 0; m < 2; m++)
      for (int w = 0; w < 512; w++)
        if (weight_loaded[m][w]) known.push_back('{weight_addr(m, w), weight_shadow[m][w]});
    if (known.size() <= count) return;
    step = known.size() / count;
    for (int i = 0; i < count; i++) known[i] = known[i * step + (i % step)];
    while (known.size() > count) void'(known.pop_back());
  endfunction

  task automatic check_known(string what);
    foreach (known[i]) expect_reg(known[i].addr, known[i].data, what);
  endtask

  task automatic check_all_loaded(string what);
    for (int t = 0; t < 5; t++)
      for (int w = 0; w < 256; w++)
        if (table_loaded[t][w]) expect_reg(table_addr(t, w), table_shadow[t][w], what);
    for (int m = 0; m < 2; m++)
      for (int w = 0; w < 512; w++)
        if (weight_loaded[m][w]) expect_reg(weight_addr(m, w), weight_shadow[m][w], what);
  endtask

  // counters
  function automatic logic [15:0] saturate(longint value);
    return value > 65535 ? 16'hFFFF : 16'(value);
  endfunction

  task automatic write_counters(logic [15:0] values [6]);
    for (int i = 0; i < 6; i++) write_reg(Frames + 16'(i), {noise32() & 32'hFFFF_0000} | 32'(values[i]));
  endtask

  task automatic check_counters(logic [15:0] values [6], string what);
    string names [6];
    names = '{"FRAMES", "MISALIGNED", "TRACKS", "DROPPED_LOOKUPS", "UNSEEDED", "DROPPED_CANDIDATES"};
    for (int i = 0; i < 6; i++) expect_reg(Frames + 16'(i), {16'h0, values[i]}, {what, " ", names[i]});
  endtask

  // case counters on top of the values written before the case
  function automatic void case_counters(logic [15:0] presets [6], output logic [15:0] values [6]);
    for (int i = 0; i < 6; i++) values[i] = saturate(longint'(presets[i]) + longint'(case_counter(i)));
  endfunction

  function automatic void zero_counters(output logic [15:0] values [6]);
    for (int i = 0; i < 6; i++) values[i] = 16'h0;
  endfunction

  // resets
  task automatic power_on();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    reg_ticks(3);
    judge_track = 1;
    judge_reg = 1;
    reg_ticks(2);
    clk_tick();
    rst_n = 1'b1;
    reg_tick();
    reg_rst_n = 1'b1;
    master_low_at = reg_cycle;
    reg_ticks(2);
  endtask

  task automatic check_reset_values(string what);
    logic [15:0] zeros [6];
    expect_reg(Control, 32'h0, what);
    expect_reg(Status, 32'h1, what);
    for (int k = 0; k < 5; k++) expect_reg(AltSelect + 16'(k), 32'h0, what);
    zero_counters(zeros);
    check_counters(zeros, what);
  endtask

  task automatic enable();
    write_reg(Control, 32'h1);
  endtask

  task automatic disable_and_wait(string what);
    write_reg(Control, 32'h0);
    wait_idle(what);
  endtask

  // register checks during traffic
  bit traffic_running;
  logic [15:0] traffic_presets [6];
  int traffic_checks;

  task automatic check_during_traffic();
    logic [31:0] data;
    int low;
    int high;
    traffic_checks = 0;
    while (traffic_running) begin
      read_reg(Status, data);
      if (data !== 32'h0) fail($sformatf("STATUS %08h during traffic, expected 0", data));
      if (!traffic_running) break;

      read_reg(Frames, data);
      low = saturate(longint'(traffic_presets[0]) + frames_with_beat3_in(case_base, 0, access_req_cycle > 8 ? access_req_cycle - 8 : 0));
      high = saturate(longint'(traffic_presets[0]) + frames_with_beat3_in(case_base, 0, access_ack_cycle + 1));
      if (data < low || data > high) fail($sformatf("FRAMES %0d during traffic, expected %0d to %0d", data, low, high));

      read_reg(Tracks, data);
      low = saturate(longint'(traffic_presets[2]) + words_between(0, access_req_cycle > 4 ? access_req_cycle - 4 : 0));
      high = saturate(longint'(traffic_presets[2]) + words_between(0, access_ack_cycle + 4));
      if (data < low || data > high) fail($sformatf("TRACKS %0d during traffic, expected %0d to %0d", data, low, high));

      read_reg(weight_addr(traffic_checks % 2, 17 * traffic_checks % 512), data);
      check(data === 32'h0, $sformatf("weight read while enabled returned %08h, expected 0", data));
      expect_error(0, "weight read while enabled");
      read_reg(table_addr(traffic_checks % 5, 29 * traffic_checks % 256), data);
      check(data === 32'h0, $sformatf("table read while enabled returned %08h, expected 0", data));
      expect_error(0, "table read while enabled");
      traffic_checks++;
    end
  endtask

  // words of the case sent before a cycle
  function automatic int words_between(int unsigned from, int unsigned to);
    int count;
    count = 0;
    for (int j = 0; j < word_count; j++)
      if (beat3_at(case_base, word_index(j)) + Latency >= from && beat3_at(case_base, word_index(j)) + Latency < to)
        count++;
    return count;
  endfunction

  // one pass of a case with the slice enabled
  task automatic play_case(int unsigned frame_offset, logic [15:0] presets [6], bit alt_after_enable, string what);
    logic [15:0] values [6];
    write_counters(presets);
    enable();
    if (alt_after_enable) load_alt_select();
    place_case(cycle + 16, frame_offset);
    traffic_presets = presets;
    traffic_running = 1;
    fork
      check_during_traffic();
      begin
        wait_case_done(case_base);
        traffic_running = 0;
      end
    join
    case_counters(presets, values);
    check_counters(values, what);
    disable_and_wait(what);
  endtask

  task automatic test_case(string name, bit saturation_pass);
    logic [15:0] presets [6];
    power_on();
    load_config(1);
    collect_known(32);
    zero_counters(presets);
    play_case(0, presets, 0, {name, " pass 1"});
    check_known({name, " table and weight words after traffic"});
    if (!saturation_pass) return;
    for (int k = 0; k < 5; k++) write_reg(AltSelect + 16'(k), 32'h0);
    for (int i = 0; i < 6; i++) presets[i] = case_counter(i) > 0 ? 16'(65536 - case_counter(i)) : 16'h5A5A + 16'(i);
    play_case(frame_count, presets, 1, {name, " pass 2"});
    check_known({name, " table and weight words after traffic"});
    $display("%s: %0d frames and %0d track words checked twice, counters driven to saturation", name, frame_count,
             word_count);
  endtask

  // fitter and saturation flag
  task automatic test_fitter();
    int flagged;
    read_case("fitter_flag", 1);
    if (failures == 0) test_case("fitter_flag", 0);
    read_case("saturation", 1);
    flagged = 0;
    for (int j = 0; j < word_count; j++) flagged += int'(word_mem[j + 1][43]);
    check(flagged > 0 && flagged < word_count,
          $sformatf("saturation case has %0d flagged words of %0d, expected some of each", flagged, word_count));
    if (failures == 0) test_case("saturation", 0);
    $display("fitter: saturation case with %0d of %0d track words flagged", flagged, word_count);
  endtask

  // workload
  task automatic test_workload();
    logic [15:0] presets [6];
    logic [15:0] values [6];
    logic [31:0] data;
    int unsigned write_req;
    int unsigned write_ack;
    int low;
    int high;
    power_on();
    load_config(1);
    zero_counters(presets);
    write_counters(presets);
    enable();
    place_case(cycle + 16, 0);
    strict_interval = 1;
    min_interval = 32'hFFFF_FFFF;
    max_latency = 0;

    // FRAMES written while it counts
    wait_cycle(case_base + frame_cycle(frame_count / 3));
    write_reg(Frames, 32'h0000_8000);
    write_req = access_req_cycle;
    write_ack = access_ack_cycle;
    read_reg(Status, data);
    check(data === 32'h0, $sformatf("STATUS %08h during the workload", data));

    wait_case_done(case_base);
    case_counters(presets, values);
    low = frames_with_beat3_in(case_base, write_ack, 32'hFFFF_FFFF);
    high = frames_with_beat3_in(case_base, write_req > 8 ? write_req - 8 : 0, 32'hFFFF_FFFF);
    read_reg(Frames, data);
    if (data < 32'h8000 + low || data > 32'h8000 + high)
      fail($sformatf("FRAMES %0d after a write of 32768 in traffic, expected %0d to %0d", data, 32'h8000 + low,
                     32'h8000 + high));
    for (int i = 1; i < 6; i++)
      expect_reg(Frames + 16'(i), {16'h0, values[i]}, "workload counter");
    disable_and_wait("workload");

    if (words_seen > 1) $display("FIGURE track_interval_cycles %0d", min_interval);
    if (words_seen > 0) $display("FIGURE latency_cycles %0d", max_latency);
    $display("workload: %0d frames, %0d track words", frame_count, words_seen);
    check(words_seen >= 100, $sformatf("workload gave %0d track words, fewer than 100", words_seen));
  endtask

  // registers
  localparam int UnmappedCount = 34;
  localparam logic [15:0] Unmapped [UnmappedCount] = '{
    16'h0007, 16'h000E, 16'h000F, 16'h0010, 16'h0011, 16'h0018, 16'h0020, 16'h0080, 16'h0100, 16'h0200,
    16'h0400, 16'h0800, 16'h0FFF, 16'h1500, 16'h15FF, 16'h1600, 16'h1800, 16'h1FFF, 16'h2400, 16'h2401,
    16'h27FF, 16'h2800, 16'h3000, 16'h3200, 16'h4000, 16'h5000, 16'h6000, 16'h8000, 16'h8001, 16'h9000,
    16'hA000, 16'hA200, 16'hC000, 16'hFFFF
  };

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] alt_values [5];
    logic [15:0] canary [6];
    logic [15:0] near_top [6];

    power_on();
    check_reset_values("reset value");

    // control
    write_reg(Control, 32'hFFFF_FFFE);
    expect_reg(Control, 32'h0, "CONTROL bits other than enable");
    expect_reg(Status, 32'h1, "STATUS while disabled");
    write_reg(Control, 32'hFFFF_FFFF);
    expect_reg(Control, 32'h1, "CONTROL enabled");
    expect_reg(Status, 32'h0, "STATUS while enabled");
    write_reg(Control, 32'h0000_0002);
    expect_reg(Control, 32'h0, "CONTROL disabled");
    expect_reg(Status, 32'h1, "STATUS after disable");

    // status
    write_reg(Status, 32'hFFFF_FFFF);
    expect_reg(Status, 32'h1, "STATUS after writing ones");
    read_reg(16'h0007, data);
    check(data === 32'h0, $sformatf("unmapped read returned %08h", data));
    expect_reg(Status, 32'h3, "STATUS after an unmapped read");
    write_reg(Status, 32'h1);
    expect_reg(Status, 32'h3, "STATUS error after writing 0 to bit 1");
    write_reg(Status, 32'hFFFF_FFFD);
    expect_reg(Status, 32'h3, "STATUS error after writing 0 to bit 1");
    write_reg(Status, 32'h2);
    expect_reg(Status, 32'h1, "STATUS error cleared");

    // alternate table selects
    for (int k = 0; k < 5; k++) alt_values[k] = noise32();
    for (int k = 0; k < 5; k++) write_reg(AltSelect + 16'(k), alt_values[k]);
    for (int k = 0; k < 5; k++) expect_reg(AltSelect + 16'(k), {16'h0, alt_values[k][15:0]}, "ALT_SELECT");
    for (int k = 0; k < 5; k++) write_reg(AltSelect + 16'(k), ~alt_values[k]);
    for (int k = 0; k < 5; k++) expect_reg(AltSelect + 16'(k), {16'h0, ~alt_values[k][15:0]}, "ALT_SELECT");
    for (int k = 0; k < 5; k++) write_reg(AltSelect + 16'(k), 32'hFFFF_FFFF);
    for (int k = 0; k < 5; k++) expect_reg(AltSelect + 16'(k), 32'h0000_FFFF, "ALT_SELECT all ones");

    // counters
    near_top = '{16'hFFFF, 16'hFFFE, 16'h8000, 16'h7FFF, 16'h0001, 16'hFFFD};
    write_counters(near_top);
    check_counters(near_top, "counter write");
    for (int i = 0; i < 6; i++) canary[i] = ~near_top[i] ^ 16'(i * 16'h1111);
    write_counters(canary);
    check_counters(canary, "counter write");

    // tables and weights
    load_config(1);
    $display("registers: %0d configuration words loaded", config_count);

    // unmapped addresses
    for (int i = 0; i < UnmappedCount; i++) begin
      logic [31:0] junk;
      junk = noise32() | 32'h1;
      write_reg(Unmapped[i], junk);
      expect_error(1, $sformatf("write to unmapped %04h", Unmapped[i]));
      read_reg(Unmapped[i], data);
      check(data === 32'h0, $sformatf("read of unmapped %04h returned %08h", Unmapped[i], data));
      expect_error(1, $sformatf("read of unmapped %04h", Unmapped[i]));
    end
    expect_reg(Control, 32'h0, "CONTROL after unmapped writes");
    for (int k = 0; k < 5; k++)
      expect_reg(AltSelect + 16'(k), {16'h0, alt_shadow[k]}, "ALT_SELECT after unmapped writes");
    check_counters(canary, "counters after unmapped writes");

    // refused while enabled
    enable();
    expect_reg(Status, 32'h0, "STATUS while enabled");
    for (int t = 0; t < 7; t++) begin
      logic [15:0] addr;
      addr = t < 5 ? table_addr(t, (37 * t + 11) % 256) : weight_addr(t - 5, (101 * t + 77) % 512);
      write_reg(addr, noise32());
      expect_error(0, $sformatf("write to %04h while enabled", addr));
      read_reg(addr, data);
      check(data === 32'h0, $sformatf("read of %04h while enabled returned %08h", addr, data));
      expect_error(0, $sformatf("read of %04h while enabled", addr));
    end
    write_reg(Control, 32'h0);
    expect_reg(Status, 32'h1, "STATUS after disable");

    // full read back
    check_all_loaded("table and weight read back");
    for (int k = 0; k < 5; k++) expect_reg(AltSelect + 16'(k), {16'h0, alt_shadow[k]}, "ALT_SELECT read back");
    expect_reg(Status, 32'h1, "STATUS after read back");
  endtask

  // disruptions go into the gaps of the case, and what does not fit goes ahead of its first frame
  task automatic place_disruptions(int unsigned base, int unsigned lead_room, output int misaligned);
    bit placed [DisruptionCount];
    int in_gaps;
    int unsigned position;
    in_gaps = 0;
    misaligned = 0;
    for (int k = 0; k < DisruptionCount; k++) placed[k] = 0;
    for (int i = 0; i + 1 < frame_count; i++) begin
      int unsigned next_frame;
      next_frame = base + frame_cycle(i + 1);
      position = base + frame_cycle(i) + 8;
      for (int k = 0; k < DisruptionCount; k++) begin
        disruption_t kind;
        kind = disruption_t'(k);
        if (placed[k]) continue;
        if (disruption_leads(kind)) begin
          if (next_frame - 4 >= position && next_frame >= position) begin
            put_disruption(k, next_frame - 4);
            placed[k] = 1;
            misaligned += disruption_misaligned(kind);
            in_gaps++;
            break;
          end
        end else if (position + disruption_length(kind) + 4 <= next_frame) begin
          put_disruption(k, position);
          placed[k] = 1;
          misaligned += disruption_misaligned(kind);
          in_gaps++;
          position += disruption_length(kind) + 4;
        end
      end
    end
    position = base - lead_room;
    for (int k = 0; k < DisruptionCount; k++) begin
      disruption_t kind;
      kind = disruption_t'(k);
      if (placed[k] || disruption_leads(kind)) continue;
      put_disruption(k, position);
      placed[k] = 1;
      misaligned += disruption_misaligned(kind);
      position += disruption_length(kind) + 4;
    end
    for (int k = 0; k < DisruptionCount; k++) begin
      disruption_t kind;
      kind = disruption_t'(k);
      if (placed[k]) continue;
      if (position + 4 <= base) begin
        put_disruption(k, base - 4);
        placed[k] = 1;
        misaligned += disruption_misaligned(kind);
      end else begin
        fail($sformatf("framing case has too few gaps of 8 cycles for disruption %0d", k));
      end
      break;
    end
    for (int k = 0; k < DisruptionCount; k++)
      if (!placed[k]) fail($sformatf("framing case has too few gaps of 8 cycles for disruption %0d", k));
    $display("framing: %0d of %0d disruptions placed in gaps of the case", in_gaps, DisruptionCount);
  endtask

  task automatic test_framing();
    logic [15:0] presets [6];
    logic [15:0] values [6];
    int unsigned lead_room;
    int misaligned;
    int unsigned release_at;

    // streams run before and through the release of rst_n
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    filler_empty = 0;
    filler_from = 2;
    filler_to = 32'hFFFF_FFFF;
    reg_ticks(3);
    judge_track = 1;
    judge_reg = 1;
    reg_ticks(2);
    clk_tick();
    while ((cycle - filler_from) % 4 != 2) clk_tick();
    rst_n = 1'b1;
    release_at = cycle;
    reg_tick();
    reg_rst_n = 1'b1;
    master_low_at = reg_cycle;
    reg_ticks(2);

    load_config(1);
    enable();
    wait_cycle(cycle + 80);
    expect_reg(Frames, 32'h0, "FRAMES while the streams were never low after rst_n");
    expect_reg(Misaligned, 32'h0, "MISALIGNED while the streams were never low after rst_n");
    filler_to = cycle + 8 - (cycle + 8 - filler_from) % 4;
    $display("framing: rst_n released at beat 2 of running streams, %0d cycles of traffic ignored",
             filler_to - release_at);

    // case with disruptions
    lead_room = 8;
    for (int k = 0; k < DisruptionCount; k++) lead_room += disruption_length(disruption_t'(k)) + 4;
    wait_cycle(filler_to);
    zero_counters(presets);
    write_counters(presets);
    case_base = cycle + lead_room + 8;
    place_disruptions(case_base, lead_room, misaligned);
    place_frames(case_base, 0, frame_count - 1);
    place_words(case_base, 0, 0, 0);
    wait_case_done(case_base);
    case_counters(presets, values);
    values[1] = 16'(misaligned);
    check_counters(values, "framing");
    $display("framing: %0d frames, %0d track words, %0d misaligned frames", frame_count, word_count, misaligned);

    // MISALIGNED saturates
    write_reg(Misaligned, 32'h0000_FFFE);
    wait_cycle(cycle + 4);
    put_disruption(Delay2, cycle + 8);
    wait_cycle(cycle + 30);
    expect_reg(Misaligned, 32'h0000_FFFF, "MISALIGNED saturation");
    expect_reg(Frames, {16'h0, values[0]}, "FRAMES after a misaligned frame");
    disable_and_wait("framing");
  endtask

  // control
  task automatic test_control();
    int completing;
    int unsigned frames_total;
    logic [31:0] data;
    string outcomes;
    int first_word;
    int last_none;
    int word_run;
    int refused;
    int served;

    power_on();
    if (word_count != 1) begin
      fail($sformatf("minitrack has %0d track words, not 1", word_count));
      return;
    end
    load_config(1);
    collect_known(8);
    completing = word_index(0);
    frames_total = 0;

    // enable at each beat phase of running traffic
    for (int phase = 0; phase < 4; phase++) begin
      int unsigned req_at;
      int unsigned ack_at;
      int unsigned fillers;
      int low;
      int high;
      filler_empty = 1;
      filler_from = cycle + 8;
      filler_to = 32'hFFFF_FFFF;
      wait_cycle(filler_from + 8);
      reg_tick();
      while ((cycle - filler_from) % 4 != phase) reg_tick();
      write_reg(Control, 32'h1, 1);
      req_at = access_req_cycle;
      ack_at = access_ack_cycle;
      case_base = filler_from + 4 * ((cycle + 16 - filler_from) / 4);
      filler_to = case_base;
      place_frames(case_base, 0, frame_count - 1);
      place_words(case_base, 0, 0, 1);
      wait_case_done(case_base);
      read_reg(Frames, data);
      fillers = data - frames_total - frame_count;
      low = 0;
      high = 0;
      for (int unsigned at = filler_from + 3; at < case_base; at += 4) begin
        if (at >= ack_at) low++;
        if (at > req_at) high++;
      end
      if (int'(fillers) < low || int'(fillers) > high)
        fail($sformatf("enable at phase %0d: %0d filler frames accepted, expected %0d to %0d", phase, fillers, low,
                       high));
      if (deferred_frames.size() != 1) fail("enable at each phase: frame number of the word not captured");
      else if (deferred_frames[0] != 20'(data - (frame_count - 1 - completing)))
        fail($sformatf("enable at phase %0d: frame number %0d in the word, expected %0d", phase, deferred_frames[0],
                       data - (frame_count - 1 - completing)));
      deferred_frames.delete();
      frames_total = data;
      expect_reg(Tracks, 32'(phase + 1), "TRACKS after enabling in traffic");
      disable_and_wait("enable in traffic");
      $display("control: enable requested at beat phase %0d, %0d filler frames accepted", phase, fillers);
    end

    // disable swept across the candidate
    outcomes = "";
    first_word = 99;
    last_none = -99;
    word_run = 0;
    refused = 0;
    served = 0;
    for (int delta = -16; delta <= 8; delta++) begin
      real now;
      int unsigned now_cycle;
      int unsigned req_cycle;
      int unsigned base;
      int ticks;
      int unsigned accepted;
      bit word_sent;
      logic [31:0] table_data;
      logic [15:0] probe;

      enable();
      reg_tick();
      now = $realtime;
      now_cycle = cycle;
      ticks = 0;
      do begin
        ticks++;
        req_cycle = cycle_at(now + ticks * RegPeriod);
        base = req_cycle - delta - frame_cycle(completing) - 3;
      end while (int'(base) < int'(now_cycle) + 8);
      case_base = base;
      place_frames(base, 0, frame_count - 1);
      place_words(base, frames_total, 1, 0);
      optional_hits = 0;
      optional_misses = 0;
      reg_ticks(ticks - 1);
      write_reg(Control, 32'h0);
      if (access_req_cycle != req_cycle) fail($sformatf("disable request in cycle %0d, planned %0d", access_req_cycle,
                                                        req_cycle));

      // a table read right after the disable is either refused or served in full
      probe = known[delta & 7].addr;
      read_reg(probe, table_data);
      read_reg(Status, data);
      if (data[1]) begin
        refused++;
        check(table_data === 32'h0, $sformatf("refused read returned %08h", table_data));
        write_reg(Status, 32'h2);
      end else begin
        served++;
        check(table_data === known[delta & 7].data, $sformatf("read of %04h right after disable returned %08h, expected %08h",
                                                             probe, table_data, known[delta & 7].data));
      end

      wait_case_done(base);
      check(optional_hits + optional_misses == 1, "disable sweep: the word slot of the completing frame was never judged");
      wait_idle("disable in traffic");
      read_reg(Frames, data);
      accepted = data - frames_total;
      frames_total = data;
      word_sent = optional_hits > 0;
      if (accepted > frame_count) fail($sformatf("disable: %0d frames accepted of %0d", accepted, frame_count));
      if (word_sent != (accepted > completing))
        fail($sformatf("disable at t0%s%0d: %0d frames accepted, word %s", delta < 0 ? "" : "+", delta, accepted,
                       word_sent ? "sent" : "missing"));
      if (word_sent) begin
        if (first_word == 99) first_word = delta;
        word_run++;
      end else begin
        last_none = delta;
        if (first_word != 99) fail($sformatf("disable at t0%s%0d: no word after an earlier disable gave one", delta < 0 ? "" : "+", delta));
      end
      outcomes = {outcomes, $sformatf(" %0d:%s", delta, word_sent ? "word" : "none")};
    end
    $display("control: disable request against beat 3 of the completing frame:%s", outcomes);
    $display("control: table read right after disable refused %0d times, served %0d times", refused, served);
    check(last_none > -99, "disable sweep never stopped the completing frame");
    check(word_run >= 7, $sformatf("disable sweep saw the word for only %0d offsets, t2 to t7 not covered", word_run));

    // the slice still works
    enable();
    place_case(cycle + 16, frames_total);
    wait_case_done(case_base);
    disable_and_wait("control end");
  endtask

  // core reset
  task automatic pulse_core_reset(real width);
    rst_n = 1'b0;
    #(width);
    rst_n = 1'b1;
  endtask

  task automatic test_core_reset();
    logic [15:0] presets [6];
    logic [15:0] values [6];
    logic [15:0] nonzero [6];
    logic [31:0] data;
    int completing;
    int unsigned reset_at;

    power_on();
    load_config(1);
    collect_known(24);
    completing = word_index(0);

    // baseline
    zero_counters(presets);
    enable();
    place_case(cycle + 16, 0);
    wait_case_done(case_base);
    case_counters(presets, values);
    check_counters(values, "minitrack");
    disable_and_wait("minitrack");

    // rst_n in mid-traffic
    for (int k = 0; k < 5; k++) write_reg(AltSelect + 16'(k), 32'h0000_1111 * (k + 1));
    nonzero = '{16'h1234, 16'h2345, 16'h3456, 16'h4567, 16'h5678, 16'h6789};
    write_counters(nonzero);
    read_reg(16'h000E, data);
    enable();
    case_base = cycle + 16;
    place_frames(case_base, 0, frame_count - 1);
    filler_empty = 0;
    filler_from = frame_end(case_base);
    filler_to = filler_from + 400;
    reset_at = beat3_at(case_base, completing) + 20;
    wait_cycle(reset_at);
    rst_n = 1'b0;
    clk_ticks(24);
    check(track_valid === 1'b0, "track_valid high during rst_n");
    rst_n = 1'b1;
    wait_cycle(filler_to + 8);
    check_reset_values("after rst_n in traffic");
    check_known("table and weight words kept through rst_n");

    // restarts at frame 1
    load_alt_select();
    enable();
    place_case(cycle + 16, 0);
    wait_case_done(case_base);
    check_counters(values, "minitrack after rst_n");
    disable_and_wait("after rst_n");
    $display("core_reset: rst_n in traffic cleared the slice and kept the memories");

    // rst_n while reg_ack is high
    for (int pulse = 0; pulse < 3; pulse++) begin
      real width;
      width = pulse == 0 ? clk_period : pulse == 1 ? 3.0 * RegPeriod : 0.4 * clk_period;
      bus_raise(0, known[pulse].addr, 0);
      bus_wait_ack("read before the rst_n pulse");
      check(last_rdata === known[pulse].data, $sformatf("read of %04h returned %08h, expected %08h", known[pulse].addr,
                                                        last_rdata, known[pulse].data));
      pulse_core_reset(width);
      reg_ticks(3);
      check(reg_ack === 1'b1, "reg_ack fell while the request was still high");
      bus_drop();
      bus_wait_release("read across an rst_n pulse");
      for (int i = 3; i < 9; i++) expect_reg(known[i].addr, known[i].data, "read after rst_n pulse under reg_ack");
    end

    // request pending across rst_n
    for (int kind = 0; kind < 2; kind++) begin
      rst_n = 1'b0;
      reg_ticks(2);
      if (kind == 0) bus_raise(1, AltSelect + 3, 32'hABCD_5A3C);
      else bus_raise(0, known[10].addr, 0);
      for (int i = 0; i < 12; i++) begin
        reg_tick();
        check(reg_ack === 1'b0, "request served during rst_n");
      end
      rst_n = 1'b1;
      bus_wait_ack("request pending across rst_n");
      if (kind == 1) check(last_rdata === known[10].data, $sformatf("pending read returned %08h, expected %08h",
                                                                   last_rdata, known[10].data));
      bus_drop();
      bus_wait_release("request pending across rst_n");
      if (kind == 0) expect_reg(AltSelect + 3, 32'h0000_5A3C, "ALT_SELECT3 written by a request pending across rst_n");
    end

    // request in the first reg_clk cycle after rst_n
    for (int kind = 0; kind < 4; kind++) begin
      logic [31:0] value;
      value = noise32();
      rst_n = 1'b0;
      reg_ticks(3);
      if (kind >= 2) clk_ticks(kind);
      rst_n = 1'b1;
      if (kind % 2 == 0) begin
        bus_raise(1, AltSelect + 4, value, kind < 2);
        bus_wait_ack("write in the first cycle after rst_n");
        bus_drop();
        bus_wait_release("write in the first cycle after rst_n");
        expect_reg(AltSelect + 4, {16'h0, value[15:0]}, "ALT_SELECT4 written in the first cycle after rst_n");
      end else begin
        bus_raise(0, known[11 + kind].addr, 0, kind < 2);
        bus_wait_ack("read in the first cycle after rst_n");
        check(last_rdata === known[11 + kind].data, $sformatf("read in the first cycle after rst_n returned %08h, expected %08h",
                                                             last_rdata, known[11 + kind].data));
        bus_drop();
        bus_wait_release("read in the first cycle after rst_n");
      end
      expect_reg(known[16].addr, known[16].data, "read after an access in the first cycle after rst_n");
    end

    // rst_n arriving during an access
    for (int offset = 0; offset < 32; offset += 2) begin
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [15:0] addr;
      bit write;
      write = offset % 4 == 2;
      addr = known[offset % 20].addr;
      old_value = known[offset % 20].data;
      new_value = ~old_value;
      fork
        begin
          if (write) write_reg(addr, new_value);
          else begin
            read_reg(addr, data);
            check(data === old_value, $sformatf("read of %04h with rst_n %0d cycles after the request returned %08h, expected %08h",
                                                addr, offset, data, old_value));
          end
        end
        begin
          wait (reg_req === 1'b1);
          clk_ticks(offset);
          rst_n = 1'b0;
          clk_ticks(6);
          rst_n = 1'b1;
        end
      join
      if (write) begin
        read_reg(addr, data);
        check(data === old_value || data === new_value, $sformatf("write of %04h with rst_n %0d cycles after the request left %08h",
                                                                   addr, offset, data));
        write_reg(addr, old_value);
        expect_reg(addr, old_value, "table word restored");
      end
    end
    check_known("table and weight words after rst_n sweeps");

    // rst_n during a STATUS read while a candidate is fitted
    // the read sees STATUS either before rst_n (error set, not idle) or under it (idle alone), never a mix
    for (int offset = 6; offset < 18; offset++) begin
      read_reg(16'h000E, data);
      enable();
      case_base = cycle + 16;
      place_frames(case_base, 0, frame_count - 1);
      wait_cycle(beat3_at(case_base, completing) + 8);
      fork
        begin
          read_reg(Status, data);
          check(data === 32'h2 || data === 32'h1,
                $sformatf("STATUS read with rst_n %0d cycles after the request, during a fit, returned %08h, expected 00000002 or 00000001",
                          offset, data));
        end
        begin
          wait (reg_req === 1'b1);
          clk_ticks(offset);
          rst_n = 1'b0;
          clk_ticks(6);
          rst_n = 1'b1;
        end
      join
    end
    expect_reg(Status, 32'h1, "STATUS after the resets during a fit");

    // the slice still works
    load_alt_select();
    zero_counters(presets);
    write_counters(presets);
    enable();
    place_case(cycle + 16, 0);
    wait_case_done(case_base);
    check_counters(values, "minitrack at the end");
    disable_and_wait("core_reset end");
  endtask

  // bus reset
  task automatic assert_bus_reset(int hold_ticks, bit keep_request);
    reg_rst_n = 1'b0;
    if (!keep_request) reg_req = 1'b0;
    reg_ticks(hold_ticks);
    reg_rst_n = 1'b1;
    master_low_at = reg_cycle - 1;
  endtask

  task automatic test_bus_reset();
    logic [15:0] presets [6];
    logic [15:0] values [6];
    logic [31:0] data;
    logic [31:0] alt_now [5];
    int completing;
    int olds;
    int news;

    power_on();
    load_config(1);
    collect_known(24);
    completing = word_index(0);

    // reg_rst_n in mid-traffic
    zero_counters(presets);
    enable();
    place_case(cycle + 16, 0);
    bus_raise(0, Frames, 0);
    reg_ticks(2);
    assert_bus_reset(3, 0);
    expect_reg(Status, 32'h0, "STATUS in the first cycle after reg_rst_n");
    wait_cycle(beat3_at(case_base, completing) + 12);
    bus_raise(0, Status, 0);
    bus_wait_ack("read of STATUS before reg_rst_n");
    assert_bus_reset(2, 0);
    expect_reg(Control, 32'h1, "CONTROL after reg_rst_n in traffic");
    wait_case_done(case_base);
    case_counters(presets, values);
    check_counters(values, "minitrack with reg_rst_n");
    for (int k = 0; k < 5; k++) expect_reg(AltSelect + 16'(k), {16'h0, alt_shadow[k]}, "ALT_SELECT after reg_rst_n");
    disable_and_wait("after reg_rst_n in traffic");

    // reg_rst_n during a write to ALT_SELECT2, a table word and a weight word
    for (int k = 0; k < 5; k++) alt_now[k] = {16'h0, alt_shadow[k]};
    olds = 0;
    news = 0;
    for (int target = 0; target < 3; target++) begin
      for (int offset = 0; offset < 20; offset++) begin
        logic [15:0] addr;
        logic [31:0] old_value;
        logic [31:0] new_value;
        addr = target == 0 ? AltSelect + 2 : known[target * 5].addr;
        read_reg(addr, old_value);
        new_value = target == 0 ? {16'h0, ~old_value[15:0]} : ~old_value;
        bus_raise(1, addr, target == 0 ? {noise32() & 32'hFFFF_0000} | new_value : new_value);
        for (int i = 0; i < offset / 2; i++) begin
          reg_tick();
          if (reg_ack === 1'b1) bus_drop();
        end
        if (offset % 2 == 1) #(0.45 * RegPeriod);
        assert_bus_reset(3, 0);
        read_reg(addr, data);
        if (data === old_value) olds++;
        else if (data === new_value) news++;
        else fail($sformatf("reg_rst_n %0d half cycles into a write of %04h left %08h, neither %08h nor %08h", offset,
                            addr, data, old_value, new_value));
        if (target == 0) alt_now[2] = data;
        else write_reg(addr, old_value);
        expect_reg(Control, 32'h0, "CONTROL after reg_rst_n during a write");
        expect_reg(AltSelect + 1, alt_now[1], "ALT_SELECT1 after reg_rst_n during a write");
        expect_reg(AltSelect + 3, alt_now[3], "ALT_SELECT3 after reg_rst_n during a write");
      end
    end
    $display("bus_reset: writes cut by reg_rst_n left the old value %0d times and the new one %0d times", olds, news);
    for (int k = 0; k < 5; k++) expect_reg(AltSelect + 16'(k), alt_now[k], "ALT_SELECT after the reg_rst_n sweep");
    expect_reg(Frames, {16'h0, values[0]}, "FRAMES after the reg_rst_n sweep");
    check_known("table and weight words after the reg_rst_n sweep");

    // request held through reg_rst_n
    for (int offset = 0; offset < 6; offset++) begin
      logic [31:0] value;
      value = noise32();
      bus_raise(1, AltSelect + 1, value);
      reg_ticks(offset);
      if (reg_ack === 1'b1) begin
        bus_drop();
        bus_wait_release("write before reg_rst_n");
      end else begin
        assert_bus_reset(3, 1);
        bus_wait_ack("write held through reg_rst_n");
        bus_drop();
        bus_wait_release("write held through reg_rst_n");
      end
      expect_reg(AltSelect + 1, {16'h0, value[15:0]}, "ALT_SELECT1 written across reg_rst_n");
      alt_now[1] = {16'h0, value[15:0]};
    end

    // reg_rst_n while reg_ack is high
    for (int i = 0; i < 2; i++) begin
      bus_raise(0, known[i].addr, 0);
      bus_wait_ack("read before reg_rst_n");
      check(last_rdata === known[i].data, $sformatf("read of %04h returned %08h, expected %08h", known[i].addr, last_rdata,
                                                    known[i].data));
      reg_ticks(i);
      assert_bus_reset(2, 0);
      for (int j = 2; j < 8; j++) expect_reg(known[j].addr, known[j].data, "read after reg_rst_n under reg_ack");
    end

    // request in the first reg_clk cycle after reg_rst_n
    for (int kind = 0; kind < 2; kind++) begin
      logic [31:0] value;
      value = noise32();
      reg_rst_n = 1'b0;
      reg_ticks(3);
      reg_rst_n = 1'b1;
      master_low_at = reg_cycle - 1;
      if (kind == 0) begin
        bus_raise(0, known[12].addr, 0, 1);
        bus_wait_ack("read in the first cycle after reg_rst_n");
        check(last_rdata === known[12].data, $sformatf("read in the first cycle after reg_rst_n returned %08h, expected %08h",
                                                      last_rdata, known[12].data));
      end else begin
        bus_raise(1, AltSelect + 3, value, 1);
        bus_wait_ack("write in the first cycle after reg_rst_n");
      end
      bus_drop();
      bus_wait_release("access in the first cycle after reg_rst_n");
      if (kind == 1) begin
        expect_reg(AltSelect + 3, {16'h0, value[15:0]}, "ALT_SELECT3 written in the first cycle after reg_rst_n");
        alt_now[3] = {16'h0, value[15:0]};
      end
      expect_reg(known[13].addr, known[13].data, "read after an access in the first cycle after reg_rst_n");
    end

    // the slice still works
    load_alt_select();
    write_counters(presets);
    enable();
    place_case(cycle + 16, frame_count);
    wait_case_done(case_base);
    check_counters(values, "minitrack at the end");
    disable_and_wait("bus_reset end");
  endtask

  // scan
  task automatic test_scan();
    logic [15:0] presets [6];
    logic [15:0] values [6];

    power_on();
    load_config(1);
    collect_known(8);
    zero_counters(presets);
    enable();
    place_case(cycle + 16, 0);
    wait_case_done(case_base);
    disable_and_wait("before scan");

    // shift with the clocks running, first with the streams running too
    judge_track = 0;
    judge_reg = 0;
    filler_empty = 0;
    filler_from = cycle + 4;
    filler_to = filler_from + 200;
    test_mode = 1'b1;
    scan_en = 1'b1;
    fork
      for (int i = 0; i < 900; i++) begin
        logic [63:0] bits;
        clk_tick();
        bits = noise64();
        scan_in = bits[7:0];
      end

      // writes attempted during shift must not reach a table or weight word. bit 0 of the data stays low, so the
      // slice stays disabled and idle even if shift loads CONTROL from the bus
      begin
        wait_cycle(filler_to + 8);
        foreach (known[i]) begin
          reg_tick();
          reg_req = 1'b1;
          reg_write = 1'b1;
          reg_addr = known[i].addr;
          reg_wdata = ~known[i].data & 32'hFFFF_FFFE;
          reg_ticks(12);
          reg_req = 1'b0;
          reg_ticks(8);
        end
      end
    join

    // reset before leaving shift, so no random state reaches a chip select
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_ticks(3);
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    clk_ticks(4);
    judge_track = 1;
    judge_reg = 1;
    wait_cycle(filler_to + 4);
    reg_ticks(2);
    clk_tick();
    rst_n = 1'b1;
    reg_tick();
    reg_rst_n = 1'b1;
    master_low_at = reg_cycle;
    reg_ticks(2);

    check_reset_values("after scan");
    check_all_loaded("table and weight words kept through scan");
    load_alt_select();
    enable();
    place_case(cycle + 16, 0);
    wait_case_done(case_base);
    case_counters(presets, values);
    check_counters(values, "minitrack after scan");
    disable_and_wait("after scan");
  endtask

  // watchdog
  initial begin
    #(10_000_000.0);
    fail("watchdog: run did not finish in 10 ms");
    finish_run();
  end

  initial begin
    failures = 0;
    cycle = 0;
    reg_cycle = 0;
    noise_count = 0;
    judge_track = 0;
    judge_reg = 0;
    strict_interval = 0;
    words_seen = 0;
    have_last_word = 0;
    last_word_at = 0;
    min_interval = 32'hFFFF_FFFF;
    max_latency = 0;
    optional_hits = 0;
    optional_misses = 0;
    filler_from = 0;
    filler_to = 0;
    filler_empty = 0;
    traffic_running = 0;
    bus_prev_ack = 1'b0;
    bus_prev_rdata = '0;
    bus_served = 0;
    bus_rdata_known = 0;
    bus_in_reset = 1;
    bus_req_at_edge = 1'b0;
    bus_prev_req = 1'b0;
    bus_timed = 0;
    bus_settled = 0;
    bus_req_rise = 0;
    bus_ack_rise = 0;
    bus_req_fall = 0;
    foreach (access_times[i]) access_times[i] = 0;
    master_low_at = 0;
    command_count = 0;
    done_count = 0;
    placement_count = 0;
    placement_done = 0;
    placement_kind = 0;
    case_base = 0;
    case_name = "";
    config_count = 0;
    frame_count = 0;
    word_count = 0;
    hit_valid = '0;
    for (int s = 0; s < 5; s++) hit_data[s] = '0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    for (int t = 0; t < 5; t++) begin
      alt_shadow[t] = '0;
      for (int w = 0; w < 256; w++) begin
        table_shadow[t][w] = '0;
        table_loaded[t][w] = 0;
      end
    end
    for (int m = 0; m < 2; m++)
      for (int w = 0; w < 512; w++) begin
        weight_shadow[m][w] = '0;
        weight_loaded[m][w] = 0;
      end

    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    case (test_name)
      "registers", "segments", "lookup", "experts", "workload", "framing", "random":
        read_case(test_name, test_name != "registers");
      "control", "core_reset", "bus_reset", "scan": read_case("minitrack", 1);
      default: ;
    endcase
    if (failures == 0) case (test_name)
      "registers": test_registers();
      "segments": test_case("segments", 0);
      "lookup": test_case("lookup", 1);
      "experts": test_case("experts", 1);
      "fitter": test_fitter();
      "random": test_case("random", 0);
      "workload": test_workload();
      "framing": test_framing();
      "control": test_control();
      "core_reset": test_core_reset();
      "bus_reset": test_bus_reset();
      "scan": test_scan();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    clk_ticks(8);
    check(expected.size() == 0, $sformatf("%0d expected track words never checked", expected.size()));
    $display("register accesses timed: %0d in %0d reg_clk cycles, %0d in %0d", access_times[AccessMin], AccessMin,
             access_times[AccessMax], AccessMax);
    finish_run();
  end

endmodule
