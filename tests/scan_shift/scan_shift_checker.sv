// Shifts a pseudo-random stream through every scan chain and checks what each scan output delivers.
`timescale 1ns / 1ps
module scan_shift_checker #(
  parameter int PORTS = 8,
  parameter int MAX_CYCLES = 2048,
  parameter real SHIFT_PERIOD = 10.0
) (
  input  logic             clk,
  output logic [PORTS-1:0] scan_in,
  input  logic [PORTS-1:0] scan_out
);

  // CHAIN TABLE
  // One word per scan port, {inverted, length}, from the chain file of the level and its netlist.
  logic [16:0] chain_word [PORTS];
  int          chain_length [PORTS];
  bit          chain_inverted [PORTS];
  int          longest = 0;
  int          cycles;
  string       table_file;

  initial begin
    if (!$value$plusargs("chain_table=%s", table_file)) begin
      $fatal(1, "scan_shift: no +chain_table=FILE");
    end
    $readmemh(table_file, chain_word);
    for (int port = 0; port < PORTS; port++) begin
      if ($isunknown(chain_word[port]) || chain_word[port][15:0] == 0) begin
        $fatal(1, "scan_shift: %s has no chain for scan port %0d", table_file, port);
      end
      chain_length[port] = chain_word[port][15:0];
      chain_inverted[port] = chain_word[port][16];
      longest = (chain_length[port] > longest) ? chain_length[port] : longest;
    end
    cycles = 2 * longest + 32;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "scan_shift: chains of %0d flops need %0d cycles, more than %0d", longest, cycles, MAX_CYCLES);
    end
  end

  // STREAM
  // A maximal-length sequence of period 2047, not a repeating word, so a chain one flop too long or too short
  // cannot line up with the expected stream. Each port starts at its own state.
  logic [10:0] lfsr [PORTS];
  logic        sent [PORTS][MAX_CYCLES];
  logic        received [PORTS][MAX_CYCLES];

  function automatic logic [10:0] lfsr_next(logic [10:0] state);
    return {state[9:0], state[10] ^ state[8]};
  endfunction

  // SHIFT
  // Each negative edge samples what the last rising edge shifted out and then drives the next input bit.
  bit done = 1'b0;

  initial begin
    scan_in = '0;
    for (int port = 0; port < PORTS; port++) begin
      lfsr[port] = 11'(port + 1);
    end
    #1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int port = 0; port < PORTS; port++) begin
        received[port][cycle] = scan_out[port];
        sent[port][cycle] = lfsr[port][10];
        scan_in[port] = lfsr[port][10];
        lfsr[port] = lfsr_next(lfsr[port]);
      end
    end
    @(negedge clk);
    done = 1'b1;
  end

  // The bit driven in cycle c is clocked in at the next rising edge and leaves a chain of length L in the
  // sample of cycle c + L.
  function automatic bit delivers(int port, int delay, bit inverted, int cycles);
    if (cycles - delay < 64) begin
      return 1'b0;
    end
    for (int cycle = delay; cycle < cycles; cycle++) begin
      if (received[port][cycle] !== (sent[port][cycle - delay] ^ inverted)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // JUDGE
  int failed = 0;
  int unknown;

  initial begin
    wait (done);
    for (int port = 0; port < PORTS; port++) begin
      int  found_delay;
      bit  found_inverted;

      if (delivers(port, chain_length[port], chain_inverted[port], cycles)) begin
        continue;
      end
      failed++;

      found_delay = -1;
      for (int delay = 1; delay < cycles && found_delay < 0; delay++) begin
        for (int inverted = 0; inverted < 2; inverted++) begin
          if (found_delay < 0 && delivers(port, delay, 1'(inverted), cycles)) begin
            found_delay = delay;
            found_inverted = 1'(inverted);
          end
        end
      end

      unknown = 0;
      for (int cycle = chain_length[port]; cycle < cycles; cycle++) begin
        unknown += $isunknown(received[port][cycle]);
      end

      if (found_delay == chain_length[port]) begin
        $display("scan_shift: chain %0d delivers the stream %s after %0d cycles, expected %s", port,
                 found_inverted ? "inverted" : "true", found_delay, chain_inverted[port] ? "inverted" : "true");
      end
      else if (found_delay > 0) begin
        $display("scan_shift: chain %0d delivers the stream %s after %0d cycles, expected %s after %0d (%s)", port,
                 found_inverted ? "inverted" : "true", found_delay, chain_inverted[port] ? "inverted" : "true",
                 chain_length[port], found_delay > chain_length[port] ? "too long" : "too short");
      end
      else begin
        $display("scan_shift: chain %0d is broken: the stream never arrives, %0d of %0d samples unknown", port, unknown,
                 cycles - chain_length[port]);
      end
    end

    if (failed != 0) begin
      $error("scan_shift: %0d of %0d chains fail", failed, PORTS);
    end
    else begin
      $display("scan_shift: all %0d chains deliver the stream after their length, longest %0d flops, %0d shift cycles",
               PORTS, longest, cycles);
    end
    $finish;
  end

  initial begin
    wait (cycles > 0);
    #(SHIFT_PERIOD * (cycles + 8));
    $fatal(1, "scan_shift: time limit reached");
  end

endmodule
