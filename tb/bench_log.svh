// Testbench messages and error count

class bench_log;
  static int now = 0;
  static int errors = 0;
  static int max_errors = 12;
  static int notes = 0;
  static bit [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

  static function void seed(int value);
    random_state = 64'h2545_F491_4F6C_DD1D ^ (64'(value) * 64'h9E37_79B9_7F4A_7C15);
  endfunction

  // xorshift generator, so a run repeats from its seed alone
  static function bit [31:0] random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  static function int below(int limit);
    return int'(random() % limit);
  endfunction

  static bit stopped = 0;

  static function void fail(string text);
    if (stopped) return;
    errors++;
    $display("ERROR [%0d] %s", now, text);
    if (errors >= max_errors) begin
      $display("[bench] stopping after %0d errors", errors);
      $display("BENCH FAIL");
      stopped = 1;
      $finish;
    end
  endfunction

  static function void info(string tag, string text);
    $display("[%s] %s", tag, text);
    $fflush();
  endfunction

  // print at most a few notes of one kind
  static function void note(string text);
    notes++;
    if (notes <= 20) $display("NOTE [%0d] %s", now, text);
  endfunction
endclass
