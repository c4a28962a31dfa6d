// ----------------------------------------------------------------------
// bank_arbiter_tb.sv
// Round-robin rules of the bank arbiter
// ----------------------------------------------------------------------

module bank_arbiter_tb;

  localparam int REQUESTERS = 6;
  localparam int MAX_WAIT   = REQUESTERS - 1;
  localparam int SHOWN      = 8;

  logic                  clk;
  logic                  rst_n;
  logic [REQUESTERS-1:0] request;
  logic [REQUESTERS-1:0] grant;

  bank_arbiter #(
    .REQUESTERS (REQUESTERS)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (request),
    .grant   (grant)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // ====================================================================
  // Reference model and checks
  // ====================================================================

  int                    pointer;
  logic [REQUESTERS-1:0] granted;
  int                    waiting [REQUESTERS];
  int                    longest_wait;
  int                    cycles;
  int                    grants;
  int                    phase_cycles;
  int                    phase_errors;

  // error counts by check
  int    errors [5];
  string check_name [5] = '{"one grant", "grant to a requester", "grant on request",
                            "rotation order", "wait bound"};
  int    shown;

  function automatic int expected_winner(logic [REQUESTERS-1:0] value, int from);
    for (int offset = 0; offset < REQUESTERS; offset++) begin
      int index;
      index = (from + offset) % REQUESTERS;
      if (value[index]) begin
        return index;
      end
    end
    return -1;
  endfunction

  function automatic void fail(int check, string detail);
    errors[check]++;
    phase_errors++;
    if (shown < SHOWN) begin
      shown++;
      $display("ERROR %s, cycle %0d: %s", check_name[check], cycles, detail);
    end
  endfunction

  function automatic void check_cycle();
    int                    winner;
    logic [REQUESTERS-1:0] expected;

    winner   = expected_winner(request, pointer);
    expected = (winner < 0) ? '0 : REQUESTERS'(1) << winner;

    if ($countones(grant) > 1) begin
      fail(0, $sformatf("request %b grant %b", request, grant));
    end
    if ((grant & ~request) != '0) begin
      fail(1, $sformatf("request %b grant %b", request, grant));
    end
    if (request != '0 && grant == '0) begin
      fail(2, $sformatf("request %b grant %b", request, grant));
    end
    if (grant != expected) begin
      fail(3, $sformatf("pointer %0d request %b grant %b, expected %b", pointer, request, grant, expected));
    end

    // a held request waits at most MAX_WAIT grants to others
    for (int index = 0; index < REQUESTERS; index++) begin
      if (!request[index] || grant[index] || !rst_n) begin
        waiting[index] = 0;
      end else if (grant != '0) begin
        waiting[index]++;
        if (waiting[index] > longest_wait) begin
          longest_wait = waiting[index];
        end
        if (waiting[index] == MAX_WAIT + 1) begin
          fail(4, $sformatf("requester %0d held its request through %0d grants to others",
                            index, waiting[index]));
        end
      end
    end

    granted = grant;
    grants += (grant != '0);
    if (!rst_n) begin
      pointer = 0;
    end else if (winner >= 0) begin
      pointer = (winner + 1) % REQUESTERS;
    end
  endfunction

  // one cycle: drive after the falling edge, check before the rising one
  task automatic drive(logic [REQUESTERS-1:0] value);
    request = value;
    #1;
    check_cycle();
    cycles++;
    phase_cycles++;
    @(negedge clk);
  endtask

  task automatic begin_phase();
    phase_cycles = 0;
    phase_errors = 0;
  endtask

  task automatic end_phase(string name);
    $display("phase %s: %0d cycles, %0d errors", name, phase_cycles, phase_errors);
  endtask

  // a single request one place before sets the pointer
  task automatic set_pointer(int value);
    drive(REQUESTERS'(1) << ((value + REQUESTERS - 1) % REQUESTERS));
  endtask

  // ====================================================================
  // Stimulus
  // ====================================================================

  logic [31:0] state;

  function automatic logic [31:0] random_word();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic logic [REQUESTERS-1:0] random_request(int density);
    logic [REQUESTERS-1:0] value;
    for (int index = 0; index < REQUESTERS; index++) begin
      value[index] = (random_word() % 8) < 32'(density);
    end
    return value;
  endfunction

  int                    seed;
  int                    density;
  logic [REQUESTERS-1:0] pending;
  logic [REQUESTERS-1:0] arrivals;
  int                    failed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    state   = 32'h9e3779b9 ^ 32'(seed);
    request = '0;
    rst_n   = 1'b0;
    pointer = 0;
    for (int index = 0; index < REQUESTERS; index++) begin
      waiting[index] = 0;
    end

    // reset
    begin_phase();
    @(negedge clk);
    repeat (3) drive('0);
    rst_n = 1'b1;
    end_phase("reset");

    // each requester alone, then random single ones
    begin_phase();
    for (int round = 0; round < 2; round++) begin
      for (int index = 0; index < REQUESTERS; index++) begin
        repeat (3) drive(REQUESTERS'(1) << (round == 0 ? index : REQUESTERS - 1 - index));
      end
    end
    repeat (300) begin
      drive((random_word() % 4 == 0) ? '0 : REQUESTERS'(1) << (random_word() % REQUESTERS));
    end
    end_phase("single");

    // every pair held from every pointer
    begin_phase();
    for (int first = 0; first < REQUESTERS; first++) begin
      for (int second = first + 1; second < REQUESTERS; second++) begin
        for (int start = 0; start < REQUESTERS; start++) begin
          set_pointer(start);
          repeat (2 * REQUESTERS) drive((REQUESTERS'(1) << first) | (REQUESTERS'(1) << second));
        end
      end
    end
    end_phase("pairs");

    // all six held from every pointer
    begin_phase();
    for (int start = 0; start < REQUESTERS; start++) begin
      set_pointer(start);
      repeat (4 * REQUESTERS) drive('1);
    end
    end_phase("all");

    // random patterns at several densities
    begin_phase();
    for (int block = 0; block < 200; block++) begin
      density = 1 + random_word() % 7;
      repeat (100) drive(random_request(density));
    end
    end_phase("random");

    // requests held until granted, with stalls that drop every request
    begin_phase();
    pending = '0;
    for (int block = 0; block < 200; block++) begin
      density = random_word() % 4;
      repeat (100) begin
        arrivals = random_request(density);
        pending  = pending | arrivals;
        if (random_word() % 16 == 0) begin
          drive('0);
        end else begin
          drive(pending);
          pending = pending & ~granted;
        end
      end
    end
    end_phase("held");

    // resets in random traffic
    begin_phase();
    for (int block = 0; block < 50; block++) begin
      repeat (1 + random_word() % 40) drive(random_request(4));
      rst_n = 1'b0;
      repeat (1 + random_word() % 3) drive(random_request(4));
      rst_n = 1'b1;
    end
    repeat (20) drive(random_request(4));
    end_phase("resets");

    // result
    failed = 0;
    for (int check = 0; check < 5; check++) begin
      $display("check %s: %0d errors", check_name[check], errors[check]);
      failed += errors[check];
    end
    if (failed == 0) begin
      $display("PASS bank_arbiter, seed %0d: %0d cycles, %0d grants, longest held wait %0d grants (limit %0d)",
               seed, cycles, grants, longest_wait, MAX_WAIT);
      $finish;
    end else begin
      $display("FAIL bank_arbiter, seed %0d: %0d errors in %0d cycles, longest held wait %0d grants (limit %0d)",
               seed, failed, cycles, longest_wait, MAX_WAIT);
      $fatal(1, "bank_arbiter unit test failed");
    end
  end

endmodule
