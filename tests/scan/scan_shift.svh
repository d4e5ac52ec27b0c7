// ============================================================================
// scan_shift.svh: shift and compare of every scan chain
// ============================================================================

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  reg        stimulus [0:CHAINS*STRIDE-1];
  reg        response [0:CHAINS*STRIDE-1];
  reg [31:0] state    [0:CHAINS-1];
  integer    failed;
  integer    chain;
  integer    clock;

  task automatic next_bit(input integer chain, output reg value);
    reg [31:0] x;
    x = state[chain];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    state[chain] = x;
    value = x[31];
  endtask

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------
  // Each clock is pulsed alone while the others stay low, so a flop on the
  // wrong clock breaks its chain. A chain takes FLUSH zeros, RANDOM
  // pseudo-random bits and then zeros until the random bits and TAIL zeros
  // have come out. X is gone from the chain after LENGTH shifts of this
  // known data. The random bits are kept short because most of the run time
  // of the top is spent in functional logic that follows them, and the bits
  // left inside the chain at the end would never be compared. The output is
  // sampled before every rising edge.
  task automatic shift_domain(input integer clock);
    integer chain;
    integer shift;
    reg     value;
    edges[clock] = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (domain[chain] == clock && length[chain] + FLUSH + RANDOM + TAIL > edges[clock]) begin
        edges[clock] = length[chain] + FLUSH + RANDOM + TAIL;
      end
    end

    for (shift = 0; shift <= edges[clock]; shift = shift + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (domain[chain] == clock) begin
          response[chain * STRIDE + shift] = scan_output(chain);
          if (shift < edges[clock]) begin
            if (shift >= FLUSH && shift < FLUSH + RANDOM) begin
              next_bit(chain, value);
            end else begin
              value = 1'b0;
            end
            stimulus[chain * STRIDE + shift] = value;
            drive_input(chain, value);
          end
        end
      end
      if (shift < edges[clock]) begin
        pulse(clock);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Compare
  // --------------------------------------------------------------------------
  // From shift LENGTH on, the output must equal the input of LENGTH shifts
  // earlier, inverted for an odd inversion count. X or Z is a mismatch.
  function automatic integer mismatches(input integer chain, input integer delay,
                                        input reg polarity, input integer from);
    integer shift;
    integer count;
    count = 0;
    for (shift = from; shift <= edges[domain[chain]]; shift = shift + 1) begin
      if (response[chain * STRIDE + shift] !== (stimulus[chain * STRIDE + shift - delay] ^ polarity)) begin
        count = count + 1;
      end
    end
    mismatches = count;
  endfunction

  task automatic compare_chain(input integer chain, output reg pass);
    integer shift;
    integer count;
    integer first;
    integer unknown;
    integer delay;
    integer polarity;
    reg     expected;
    count   = 0;
    first   = -1;
    unknown = 0;
    for (shift = length[chain]; shift <= edges[domain[chain]]; shift = shift + 1) begin
      expected = stimulus[chain * STRIDE + shift - length[chain]] ^ inversions[chain][0];
      if (response[chain * STRIDE + shift] !== expected) begin
        if (first < 0) begin
          first = shift;
        end
        count = count + 1;
        if (^response[chain * STRIDE + shift] === 1'bx) begin
          unknown = unknown + 1;
        end
      end
    end
    pass = (count == 0);
    if (pass) begin
      $display("chain %0d length %0d ok", chain, length[chain]);
    end else begin
      $display("chain %0d length %0d mismatch in %0d of %0d bits (%0d X or Z), first after %0d shifts",
               chain, length[chain], count, edges[domain[chain]] - length[chain] + 1, unknown, first);

      // Nearby length that the output does follow
      for (delay = (length[chain] > 16 ? length[chain] - 16 : 1); delay <= length[chain] + 16;
           delay = delay + 1) begin
        for (polarity = 0; polarity < 2; polarity = polarity + 1) begin
          if (mismatches(chain, delay, polarity[0], delay > length[chain] ? delay : length[chain]) == 0) begin
            $display("chain %0d output follows its input with length %0d and %0s inversions",
                     chain, delay, polarity ? "odd" : "even");
          end
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin : main
    reg pass;
    load_table;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      state[chain] = 32'h2545_F491 ^ (chain * 32'h9E37_79B9);
    end

    for (clock = 0; clock < CLOCKS; clock = clock + 1) begin
      shift_domain(clock);
    end

    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      compare_chain(chain, pass);
      if (!pass) begin
        failed = failed + 1;
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL %0d of %0d chains mismatch", failed, CHAINS);
    end
    $finish;
  end
