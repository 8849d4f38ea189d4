// Power handshake with skewed crossings between clk_pm and clk_core
`timescale 1ps/1ps

module handshake_skew_tb;

  // Clocks
  // clk_core rises on odd picoseconds and clk_pm on even ones, and every crossing delay is even, so a level
  // launched at one clock's edge never lands on the other's. rst_pm_n and the reset of both are applied on even
  // picoseconds and rst_core_n and the request on odd ones, for the same reason.
  localparam longint CORE_HALF = 357;
  localparam longint CORE_PERIOD = 2 * CORE_HALF;
  localparam longint PM_HALF = 5000;
  localparam longint PM_PERIOD = 2 * PM_HALF;

  // Instants of the action in each case, as offsets after a clk_core edge
  localparam int PHASES = 8;
  localparam longint CORE_STEP = 88;
  localparam longint EVEN_OFFSET = 45;
  localparam longint ODD_OFFSET = 46;
  localparam longint EDGE_MARGIN = 20;

  // Lengths and windows
  localparam longint BOTH_RESET_PS = 35000;
  localparam longint WINDOW_PS = 1000000;
  localparam longint SETTLE_LIMIT_PS = 2000000;
  localparam longint CASE_LIMIT_PS = 10000000;
  localparam longint WAKE_LIMIT_PS = 100000;
  localparam longint REQUEST_FALL_PS = 3001;
  localparam longint REQUEST_FALL_STEP_PS = 3500;
  localparam int READY_EDGES = 5;
  localparam int READY_MARGIN_CYCLES = 50;
  localparam int QUIESCE_CYCLES = 3;
  localparam int QUIESCE_STEP = 5;
  localparam int PRINTED_ERRORS = 8;

  logic clk_core = 1'b0;
  logic clk_pm = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_pm_n = 1'b0;
  logic pm_sleep_req = 1'b0;
  logic pm_sleep_ack;
  logic scan_mode = 1'b0;

  initial forever #(CORE_HALF) clk_core = ~clk_core;
  initial forever #(PM_HALF) clk_pm = ~clk_pm;

  // Design under test, wired as in granadilla_rab
  logic rst_core_sync_n;
  logic request_pm;
  logic ready_pm;
  logic ack_state;
  logic on_state;
  logic request_delayed;
  logic ready_delayed;
  logic ack_state_delayed;
  logic on_state_delayed;
  logic power_on;
  logic [1:0] power_state;
  logic power_restore;
  logic contexts_clear;
  logic quiesce_req;
  logic quiesced;
  logic switched_isolate_n;
  logic switched_reset;
  logic switched_clock_enable;

  rab_reset_sync u_core_reset_sync (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_core_sync_n)
  );

  rab_pm_if u_pm_if (
    .clk_pm(clk_pm),
    .rst_pm_n(rst_pm_n),
    .rst_core_n(rst_core_n),
    .scan_mode(scan_mode),
    .pm_sleep_req(pm_sleep_req),
    .pm_sleep_ack(pm_sleep_ack),
    .request(request_pm),
    .ready(ready_pm),
    .ack_state(ack_state_delayed),
    .on_state(on_state_delayed)
  );

  rab_power_ctrl u_power_ctrl (
    .clk(clk_core),
    .rst_n(rst_core_sync_n),
    .rst_core_n(rst_core_n),
    .rst_pm_n(rst_pm_n),
    .scan_mode(scan_mode),
    .request_pm(request_delayed),
    .ready_pm(ready_delayed),
    .ack_state(ack_state),
    .on_state(on_state),
    .ingress_busy(1'b0),
    .command_busy(1'b0),
    .drain_busy(1'b0),
    .power_on(power_on),
    .power_state(power_state),
    .power_restore(power_restore),
    .contexts_clear(contexts_clear),
    .quiesced(quiesced),
    .quiesce_req(quiesce_req),
    .switched_isolate_n(switched_isolate_n),
    .switched_reset(switched_reset),
    .switched_clock_enable(switched_clock_enable)
  );

  // Switched domain answering the quiesce request, through its clamp
  // The answer takes longer in later phases, so that an acknowledge raised ahead of the isolation has time
  // to reach the port before the isolation does.
  int quiesce_cycles = QUIESCE_CYCLES;
  int quiesce_count;

  always @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      quiesce_count <= 0;
    end else if (!quiesce_req) begin
      quiesce_count <= 0;
    end else if (quiesce_count < quiesce_cycles) begin
      quiesce_count <= quiesce_count + 1;
    end
  end

  assign quiesced = (quiesce_count == quiesce_cycles) & switched_isolate_n;

  // Case bookkeeping
  // Each kind of failure is printed at its first instant in a case and counted at every sample.
  string case_name = "start";
  int case_errors = 0;
  int printed[string];

  task automatic fail(input string what);
    case_errors++;
    if (!printed.exists(what) && printed.num() < PRINTED_ERRORS) begin
      printed[what] = 1;
      $display("ERROR %s: %s at %0t ps", case_name, what, $time);
    end
  endtask

  function automatic longint after_edge(input longint t, input longint first, input longint period);
    longint offset;
    offset = (t - first) % period;
    if (offset < 0) begin
      offset += period;
    end
    return offset;
  endfunction

  function automatic bit on_core_edge(input longint t);
    return after_edge(t, CORE_HALF, CORE_PERIOD) == 0;
  endfunction

  function automatic bit on_pm_edge(input longint t);
    return after_edge(t, PM_HALF, PM_PERIOD) == 0;
  endfunction

  function automatic bit clear_of_edges(input longint t);
    longint core_offset;
    longint pm_offset;
    core_offset = after_edge(t, CORE_HALF, CORE_PERIOD);
    pm_offset = after_edge(t, PM_HALF, PM_PERIOD);
    return core_offset >= EDGE_MARGIN && core_offset <= CORE_PERIOD - EDGE_MARGIN
        && pm_offset >= EDGE_MARGIN && pm_offset <= PM_PERIOD - EDGE_MARGIN;
  endfunction

  // Crossings, each through its own transport delay
  // The fork keeps every change in flight. A plain intra-assignment delay in an always block holds the
  // process for the delay in one of the simulators, which drops changes that follow within it.
  int request_delay = 0;
  int ready_delay = 0;
  int ack_delay = 0;
  int on_delay = 0;

  always @(request_pm) begin
    fork
      automatic logic level = request_pm;
      begin
        #(request_delay);
        request_delayed <= level;
        if (on_core_edge($time) && rst_core_sync_n) fail("request crossing lands on a clk_core edge");
      end
    join_none
  end

  always @(ready_pm) begin
    fork
      automatic logic level = ready_pm;
      begin
        #(ready_delay);
        ready_delayed <= level;
        if (on_core_edge($time) && rst_core_sync_n) fail("ready crossing lands on a clk_core edge");
      end
    join_none
  end

  always @(ack_state) begin
    fork
      automatic logic level = ack_state;
      begin
        #(ack_delay);
        ack_state_delayed <= level;
        if (on_pm_edge($time) && u_pm_if.rst_both_sync_n) fail("ack_state crossing lands on a clk_pm edge");
      end
    join_none
  end

  always @(on_state) begin
    fork
      automatic logic level = on_state;
      begin
        #(on_delay);
        on_state_delayed <= level;
        if (on_pm_edge($time) && u_pm_if.core_running) fail("on_state crossing lands on a clk_pm edge");
      end
    join_none
  end

  // Resets and the request never change within EDGE_MARGIN of a clock edge
  always @(rst_core_n or rst_pm_n or pm_sleep_req) begin
    if ($time > 0 && !clear_of_edges($time)) begin
      fail("reset or request changed next to a clock edge");
    end
  end

  // Ready flag on both sides of its crossing
  longint ready_rise_time;
  longint ready_arrival_time;

  always @(posedge ready_pm) ready_rise_time = $time;
  always @(posedge ready_delayed) ready_arrival_time = $time;

  // Rules sampled at every clk_core edge
  typedef enum {
    RULE_NONE,
    RULE_ASLEEP,
    RULE_OFF,
    RULE_WAKE,
    RULE_SLEEP,
    RULE_ACK_LOW
  } rule_t;

  rule_t rule = RULE_NONE;
  bit holding;
  bit on_seen;
  bit left_on;
  bit off_seen;

  always @(posedge clk_core) begin
    case (rule)
      RULE_ASLEEP, RULE_OFF: begin
        if (power_state !== 2'd2) fail($sformatf("POWER state %0d, expected 2", power_state));
        if (switched_isolate_n !== 1'b0) fail("clamps open");
        if (switched_reset !== 1'b1) fail("switched reset released");
        if (rule == RULE_ASLEEP && pm_sleep_ack !== 1'b1) fail("pm_sleep_ack low while asleep");
      end
      RULE_WAKE: begin
        if (holding) begin
          if (power_state !== 2'd2) fail("POWER left state 2 before the ready flag returned");
          if (ready_arrival_time >= 0) holding = 1'b0;
        end
        if (power_state === 2'd0) begin
          on_seen = 1'b1;
        end else if (on_seen) begin
          fail($sformatf("POWER state %0d after the block was on, with the request low", power_state));
        end
        if (on_seen && (switched_isolate_n !== 1'b1 || switched_reset !== 1'b0)) begin
          fail("clamps closed or switched reset asserted while on");
        end
      end
      RULE_SLEEP: begin
        if (power_state !== 2'd0) begin
          left_on = 1'b1;
        end else if (left_on) begin
          fail("POWER state 0 again, with the request high");
        end
        if (power_state === 2'd2) begin
          off_seen = 1'b1;
        end else if (off_seen) begin
          fail($sformatf("POWER state %0d after the block was off, with the request high", power_state));
        end
        if (off_seen && (switched_isolate_n !== 1'b0 || switched_reset !== 1'b1)) begin
          fail("clamps open or switched reset released while off");
        end
      end
      RULE_ACK_LOW: begin
        if (pm_sleep_ack !== 1'b0) fail("pm_sleep_ack high while on");
      end
      default: begin
      end
    endcase
  end

  // Every change of pm_sleep_ack, with the block's state at that instant
  int ack_rises;
  int ack_falls;
  longint ack_rise_time;
  longint ack_fall_time;
  bit rise_in_order;
  bit fall_in_order;

  always @(pm_sleep_ack) begin
    if (rule != RULE_NONE) begin
      if (rule == RULE_ASLEEP || rule == RULE_ACK_LOW) begin
        fail($sformatf("pm_sleep_ack changed to %b", pm_sleep_ack));
      end
      if (pm_sleep_ack === 1'b1) begin
        ack_rises++;
        ack_rise_time = $time;
        rise_in_order = power_state === 2'd2 && switched_isolate_n === 1'b0 && switched_reset === 1'b1;
      end else if (pm_sleep_ack === 1'b0) begin
        ack_falls++;
        ack_fall_time = $time;
        fall_in_order = on_seen && power_state === 2'd0 && switched_isolate_n === 1'b1 && switched_reset === 1'b0;
      end else begin
        fail("pm_sleep_ack unknown");
      end
    end
  end

  task automatic watch(input rule_t next);
    holding = 1'b0;
    on_seen = 1'b0;
    left_on = 1'b0;
    off_seen = 1'b0;
    ack_rises = 0;
    ack_falls = 0;
    rule = next;
  endtask

  // Waits for the action's instant: the first one at least PHASE eighths of clk_pm after its edge that lies
  // OFFSET plus PHASE eighths of clk_core after a clk_core edge.
  longint act_time;

  task automatic go_to_phase(input int phase, input longint offset, input longint length);
    @(posedge clk_pm);
    #(phase * PM_PERIOD / PHASES);
    align(offset + phase * CORE_STEP, length);
  endtask

  // A whole clk_core period is added while the instant, the end of the action or a clk_core to clk_pm
  // crossing that it starts would meet a clock edge.
  task automatic align(input longint core_offset, input longint length);
    longint wait_time;
    wait_time = (core_offset - after_edge($time, CORE_HALF, CORE_PERIOD)) % CORE_PERIOD;
    if (wait_time < 0) begin
      wait_time += CORE_PERIOD;
    end
    #(wait_time);
    for (int tries = 0; !clear_of_edges($time) || !clear_of_edges($time + length)
         || on_pm_edge($time + ack_delay) || on_pm_edge($time + on_delay); tries++) begin
      if (tries == PM_PERIOD / CORE_PERIOD) begin
        fail("no instant clear of the clock edges");
        break;
      end
      #(CORE_PERIOD);
    end
    act_time = $time;
  endtask

  function automatic string phase_text();
    return $sformatf("clk_pm +%0d ps, clk_core +%0d ps", after_edge(act_time, PM_HALF, PM_PERIOD),
                     after_edge(act_time, CORE_HALF, CORE_PERIOD));
  endfunction

  task automatic wait_for(input longint limit, output bit reached, input bit want_on, input bit want_ack);
    longint deadline;
    deadline = $time + limit;
    reached = 1'b0;
    while (!reached && $time < deadline) begin
      @(posedge clk_core);
      reached = (want_on ? power_state === 2'd0 : power_state === 2'd2) && pm_sleep_ack === want_ack;
    end
  endtask

  task automatic check_asleep(input string when);
    if (power_state !== 2'd2 || switched_isolate_n !== 1'b0 || switched_reset !== 1'b1 || pm_sleep_ack !== 1'b1) begin
      fail($sformatf("not asleep %s: POWER %0d, isolate_n %b, switched reset %b, pm_sleep_ack %b", when,
                     power_state, switched_isolate_n, switched_reset, pm_sleep_ack));
    end
  endtask

  task automatic check_on(input string when);
    if (power_state !== 2'd0 || switched_isolate_n !== 1'b1 || switched_reset !== 1'b0 || pm_sleep_ack !== 1'b0) begin
      fail($sformatf("not on %s: POWER %0d, isolate_n %b, switched reset %b, pm_sleep_ack %b", when,
                     power_state, switched_isolate_n, switched_reset, pm_sleep_ack));
    end
  endtask

  // Reset of both, power-up, then sleep through the four-phase handshake
  task automatic start_asleep(output bit ready);
    go_to_phase(0, EVEN_OFFSET, BOTH_RESET_PS);
    rst_core_n = 1'b0;
    rst_pm_n = 1'b0;
    pm_sleep_req = 1'b0;
    #(BOTH_RESET_PS);
    rst_core_n = 1'b1;
    rst_pm_n = 1'b1;
    wait_for(SETTLE_LIMIT_PS, ready, 1'b1, 1'b0);
    if (!ready) begin
      fail("no power-up after a reset of both with the request low");
      return;
    end

    go_to_phase(0, ODD_OFFSET, 0);
    pm_sleep_req = 1'b1;
    wait_for(SETTLE_LIMIT_PS, ready, 1'b0, 1'b1);
    if (!ready) begin
      fail("pm_sleep_ack did not rise after the request");
      return;
    end
    repeat (20) @(posedge clk_core);
    check_asleep("after the handshake");
  endtask

  task automatic wake_up(output bit ready);
    go_to_phase(0, ODD_OFFSET, 0);
    pm_sleep_req = 1'b0;
    wait_for(SETTLE_LIMIT_PS, ready, 1'b1, 1'b0);
    if (!ready) begin
      fail("pm_sleep_ack did not fall after the request fell");
      return;
    end
    repeat (20) @(posedge clk_core);
    check_on("after the wake");
  endtask

  // Case 1: rst_pm_n alone while asleep
  task automatic pm_reset_asleep(input int phase, input longint length);
    longint release_time;
    longint first_edge;
    longint window_end;

    watch(RULE_ASLEEP);
    repeat (20) @(posedge clk_core);
    go_to_phase(phase, EVEN_OFFSET, length);
    rst_pm_n = 1'b0;
    #(length);
    if (ready_pm !== 1'b0 || ready_delayed !== 1'b0) fail("ready flag not cleared by rst_pm_n");
    rst_pm_n = 1'b1;
    release_time = $time;

    first_edge = release_time + PM_PERIOD - after_edge(release_time, PM_HALF, PM_PERIOD);
    ready_rise_time = -1;
    ready_arrival_time = -1;
    #(first_edge + READY_EDGES * PM_PERIOD - release_time);
    if (ready_rise_time != first_edge + (READY_EDGES - 1) * PM_PERIOD) begin
      fail($sformatf("ready flag rose at %0d ps, expected on clk_pm edge %0d after the release at %0d ps",
                     ready_rise_time, READY_EDGES, first_edge + (READY_EDGES - 1) * PM_PERIOD));
    end

    window_end = release_time + WINDOW_PS;
    if (ready_arrival_time < 0) begin
      fail("ready flag did not return to the controller");
    end else if (ready_arrival_time + READY_MARGIN_CYCLES * CORE_PERIOD > window_end) begin
      window_end = ready_arrival_time + READY_MARGIN_CYCLES * CORE_PERIOD;
    end
    #(window_end - $time);
    rule = RULE_NONE;
    check_asleep("at the end");
  endtask

  // Case 1b: rst_pm_n alone while asleep, the request falling during the reset
  task automatic pm_reset_waking(input int phase, input longint length);
    longint fall_time;

    watch(RULE_WAKE);
    repeat (20) @(posedge clk_core);
    go_to_phase(phase, EVEN_OFFSET, length);
    fall_time = act_time + REQUEST_FALL_PS + phase * REQUEST_FALL_STEP_PS;
    while (!clear_of_edges(fall_time)) begin
      fall_time += 2 * EDGE_MARGIN;
    end
    ready_arrival_time = -1;
    holding = 1'b1;
    rst_pm_n = 1'b0;
    #(fall_time - act_time);
    pm_sleep_req = 1'b0;
    #(act_time + length - fall_time);
    rst_pm_n = 1'b1;
    #(WINDOW_PS);
    rule = RULE_NONE;
    if (ready_arrival_time < 0) fail("ready flag did not return to the controller");
    if (ack_falls != 1) begin
      fail($sformatf("pm_sleep_ack fell %0d times, expected once", ack_falls));
    end else if (!fall_in_order) begin
      fail("pm_sleep_ack fell before the block was on with its clamps open");
    end
    if (ack_rises != 0) fail($sformatf("pm_sleep_ack rose %0d times with the request low", ack_rises));
    check_on("at the end");
  endtask

  // Case 2a: rst_core_n alone while asleep
  task automatic core_reset_asleep(input int phase, input int cycles);
    watch(RULE_ASLEEP);
    repeat (20) @(posedge clk_core);
    go_to_phase(phase, ODD_OFFSET, cycles * CORE_PERIOD);
    rst_core_n = 1'b0;
    #(cycles * CORE_PERIOD);
    rst_core_n = 1'b1;
    #(WINDOW_PS);
    rule = RULE_NONE;
    check_asleep("at the end");
  endtask

  // Case 2b: a wake
  longint wake_shortest = WINDOW_PS;
  longint wake_longest = 0;

  task automatic wake(input int phase);
    watch(RULE_WAKE);
    go_to_phase(phase, ODD_OFFSET, 0);
    pm_sleep_req = 1'b0;
    #(WINDOW_PS);
    rule = RULE_NONE;
    if (ack_falls != 1) begin
      fail($sformatf("pm_sleep_ack fell %0d times, expected once", ack_falls));
    end else begin
      if (!fall_in_order) fail("pm_sleep_ack fell before the block was on with its clamps open");
      wake_shortest = ack_fall_time - act_time < wake_shortest ? ack_fall_time - act_time : wake_shortest;
      wake_longest = ack_fall_time - act_time > wake_longest ? ack_fall_time - act_time : wake_longest;
      if (ack_fall_time - act_time > WAKE_LIMIT_PS) begin
        fail($sformatf("pm_sleep_ack fell %0d ps after the request", ack_fall_time - act_time));
      end
    end
    if (ack_rises != 0) fail($sformatf("pm_sleep_ack rose %0d times with the request low", ack_rises));
    check_on("at the end");
  endtask

  // Case 2c: a sleep from on
  task automatic sleep(input int phase);
    watch(RULE_SLEEP);
    go_to_phase(phase, ODD_OFFSET, 0);
    pm_sleep_req = 1'b1;
    #(WINDOW_PS);
    rule = RULE_NONE;
    if (ack_rises != 1) begin
      fail($sformatf("pm_sleep_ack rose %0d times, expected once", ack_rises));
    end else if (!rise_in_order) begin
      fail("pm_sleep_ack rose before POWER was 2 with the clamps closed and the switched reset asserted");
    end
    if (ack_falls != 0) fail($sformatf("pm_sleep_ack fell %0d times with the request high", ack_falls));
    check_asleep("at the end");
  endtask

  // Case 2d: rst_core_n alone while on
  task automatic core_reset_on(input int phase, input int cycles);
    watch(RULE_ACK_LOW);
    repeat (20) @(posedge clk_core);
    go_to_phase(phase, ODD_OFFSET, cycles * CORE_PERIOD);
    rst_core_n = 1'b0;
    #(cycles * CORE_PERIOD);
    rst_core_n = 1'b1;
    #(WINDOW_PS);
    rule = RULE_NONE;
    check_on("at the end");
  endtask

  // Case 2e: a reset of both while asleep, the request high
  task automatic both_reset_asleep(input int phase);
    watch(RULE_OFF);
    repeat (20) @(posedge clk_core);
    go_to_phase(phase, EVEN_OFFSET, BOTH_RESET_PS);
    rst_core_n = 1'b0;
    rst_pm_n = 1'b0;
    #(BOTH_RESET_PS);
    if (pm_sleep_ack !== 1'b0) fail("pm_sleep_ack not cleared by the reset of both");
    ack_rises = 0;
    ack_falls = 0;
    rst_core_n = 1'b1;
    rst_pm_n = 1'b1;
    #(WINDOW_PS);
    rule = RULE_NONE;
    if (ack_rises != 1) begin
      fail($sformatf("pm_sleep_ack rose %0d times after the release, expected once", ack_rises));
    end else if (!rise_in_order) begin
      fail("pm_sleep_ack rose before POWER was 2 with the clamps closed and the switched reset asserted");
    end
    if (ack_falls != 0) fail($sformatf("pm_sleep_ack fell %0d times after the release", ack_falls));
    check_asleep("at the end");
  endtask

  // Case 2f: rst_core_n alone while the acknowledge of a wake is on its way to the port
  int clear_in_flight = 0;

  task automatic core_reset_waking(input int phase, input int cycles);
    longint deadline;

    watch(RULE_WAKE);
    go_to_phase(0, ODD_OFFSET, 0);
    pm_sleep_req = 1'b0;
    deadline = $time + WAKE_LIMIT_PS;
    while (!on_seen && $time < deadline) begin
      @(posedge clk_core);
    end
    if (!on_seen) begin
      fail("no power-up after the request fell");
      rule = RULE_NONE;
      return;
    end

    go_to_phase(phase, ODD_OFFSET, cycles * CORE_PERIOD);
    if (ack_state === 1'b0 && pm_sleep_ack === 1'b1) begin
      clear_in_flight++;
    end
    rst_core_n = 1'b0;
    on_seen = 1'b0;
    #(cycles * CORE_PERIOD);
    rst_core_n = 1'b1;
    #(WINDOW_PS);
    rule = RULE_NONE;
    if (ack_falls != 1) begin
      fail($sformatf("pm_sleep_ack fell %0d times, expected once", ack_falls));
    end else if (!fall_in_order) begin
      fail("pm_sleep_ack fell before the block was on with its clamps open");
    end
    if (ack_rises != 0) fail($sformatf("pm_sleep_ack rose %0d times with the request low", ack_rises));
    check_on("at the end");
  endtask

  // Case table
  typedef struct {
    string name;
    string kind;
    int request_delay;
    int ready_delay;
    int ack_delay;
    int on_delay;
    int phase;
    int cycles;
  } case_t;

  case_t cases[$];

  function automatic void add(input string kind, input string skew, input int request_delay, input int ready_delay,
                              input int ack_delay, input int on_delay, input int cycles, input string unit = "cycles");
    case_t entry;
    for (int phase = 0; phase < PHASES; phase++) begin
      entry.kind = kind;
      entry.request_delay = request_delay;
      entry.ready_delay = ready_delay;
      entry.ack_delay = ack_delay;
      entry.on_delay = on_delay;
      entry.phase = phase;
      entry.cycles = cycles;
      entry.name = $sformatf("%s %s phase %0d", kind, skew, phase);
      if (cycles > 0) begin
        entry.name = $sformatf("%s length %0d %s", entry.name, cycles, unit);
      end
      cases.push_back(entry);
    end
  endfunction

  // Skew between the two crossings of each pair, in ps
  int skews[4] = '{0, 800, 1200, 4000};
  int core_reset_cycles[4] = '{4, 12, 40, 150};
  int pm_reset_ns[2] = '{30, 35};

  function automatic void build_table();
    for (int i = 0; i < 4; i++) begin
      string skew;
      skew = i == 0 ? "equal" : $sformatf("ready+%0d", skews[i]);
      foreach (pm_reset_ns[j]) add("1", skew, 0, skews[i], 0, 0, pm_reset_ns[j], "ns");
      foreach (pm_reset_ns[j]) add("1b", skew, 0, skews[i], 0, 0, pm_reset_ns[j], "ns");
    end

    for (int i = 0; i < 7; i++) begin
      string skew;
      int ack_delay;
      int on_delay;
      ack_delay = i > 3 ? skews[i - 3] : 0;
      on_delay = i > 0 && i <= 3 ? skews[i] : 0;
      skew = i == 0 ? "equal" : (i <= 3 ? $sformatf("on+%0d", on_delay) : $sformatf("ack+%0d", ack_delay));
      foreach (core_reset_cycles[j]) add("2a", skew, 0, 0, ack_delay, on_delay, core_reset_cycles[j]);
      add("2b", skew, 0, 0, ack_delay, on_delay, 0);
      add("2c", skew, 0, 0, ack_delay, on_delay, 0);
      foreach (core_reset_cycles[j]) add("2d", skew, 0, 0, ack_delay, on_delay, core_reset_cycles[j]);
      add("2f", skew, 0, 0, ack_delay, on_delay, core_reset_cycles[0]);
      add("2f", skew, 0, 0, ack_delay, on_delay, core_reset_cycles[2]);
    end

    add("2e", "equal", 0, 0, 0, 0, 0);
    add("2e", "request+4000", 4000, 0, 0, 0, 0);
    add("2e", "ready+4000", 0, 4000, 0, 0, 0);
  endfunction

  // Run every case
  int failed_cases = 0;
  int run_cases = 0;
  string groups[$] = '{"1", "1b", "2a", "2b", "2c", "2d", "2e", "2f"};
  int group_total[string];
  int group_failed[string];

  task automatic run_case(input case_t entry);
    bit ready;
    case_name = {"case ", entry.name};
    case_errors = 0;
    printed.delete();
    rule = RULE_NONE;
    request_delay = entry.request_delay;
    ready_delay = entry.ready_delay;
    ack_delay = entry.ack_delay;
    on_delay = entry.on_delay;
    quiesce_cycles = QUIESCE_CYCLES + QUIESCE_STEP * entry.phase;

    start_asleep(ready);
    if (ready && (entry.kind == "2c" || entry.kind == "2d")) begin
      wake_up(ready);
    end
    act_time = -1;
    if (ready) begin
      if (entry.kind == "1") pm_reset_asleep(entry.phase, entry.cycles * 1000);
      else if (entry.kind == "1b") pm_reset_waking(entry.phase, entry.cycles * 1000);
      else if (entry.kind == "2a") core_reset_asleep(entry.phase, entry.cycles);
      else if (entry.kind == "2b") wake(entry.phase);
      else if (entry.kind == "2c") sleep(entry.phase);
      else if (entry.kind == "2d") core_reset_on(entry.phase, entry.cycles);
      else if (entry.kind == "2e") both_reset_asleep(entry.phase);
      else if (entry.kind == "2f") core_reset_waking(entry.phase, entry.cycles);
      else fail($sformatf("unknown case kind %s", entry.kind));
    end
    rule = RULE_NONE;

    run_cases++;
    group_total[entry.kind]++;
    if (case_errors == 0) begin
      $display("%s (%s): pass", case_name, phase_text());
    end else begin
      failed_cases++;
      group_failed[entry.kind]++;
      $display("%s (%s): FAIL, %0d failed checks", case_name, act_time < 0 ? "not reached" : phase_text(), case_errors);
    end
  endtask

  task automatic finish_run();
    $display("handshake skew: %0d cases in %0d ns, pm_sleep_ack fell %0d to %0d ps after the request in case 2b",
             run_cases, $time / 1000, wake_shortest, wake_longest);
    $display("handshake skew: the acknowledge's clear was on its way to the port at %0d of the resets in case 2f",
             clear_in_flight);
    foreach (groups[i]) begin
      $display("case %s: %0d of %0d passed", groups[i], group_total[groups[i]] - group_failed[groups[i]],
               group_total[groups[i]]);
    end
    if (run_cases == cases.size() && failed_cases == 0 && run_cases > 0) begin
      $display("HANDSHAKE SKEW PASS");
      $finish;
    end else begin
      $display("HANDSHAKE SKEW FAIL: %0d of %0d cases failed, %0d did not run", failed_cases, cases.size(),
               cases.size() - run_cases);
      $fatal(1, "handshake skew cases failed");
    end
  endtask

  // A case that hangs ends the run, and it and every later case count as not run.
  longint case_start = -1;

  initial forever begin
    #(CASE_LIMIT_PS);
    if (case_start >= 0 && $time - case_start > CASE_LIMIT_PS) begin
      $display("%s: time-out after %0d ps", case_name, $time - case_start);
      finish_run();
    end
  end

  initial begin
    build_table();
    foreach (groups[i]) begin
      group_total[groups[i]] = 0;
      group_failed[groups[i]] = 0;
    end

    foreach (cases[i]) begin
      case_start = $time;
      run_case(cases[i]);
    end
    case_start = -1;
    finish_run();
  end

endmodule
