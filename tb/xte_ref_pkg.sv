// Seward-XTE reference model

package xte_ref_pkg;

  import xte_pkg::*;

  localparam int SNAPSHOT_SYMBOLS = BEATS * SYMBOLS;
  localparam int KERNEL_COEFS = KERNEL_WORDS * 4;
  localparam int READBACK_WORDS = KERNEL_COEFS / 2;

  typedef logic [SNAP_W-1:0] beat_t;
  typedef logic [WORD_W-1:0] word_t;

  // Kernel set
  class kernel_set;
    int coef [KERNEL_COEFS];
    int scale;
    int mu;
    longint start_cycle;

    function new();
      foreach (coef[i]) coef[i] = 0;
      scale = 0;
      mu = 0;
      start_cycle = 0;
    endfunction

    function word_t word(int index);
      word_t value;
      for (int field = 0; field < 4; field++)
        value[16*field +: 16] = 16'(coef[4*index + field]);
      return value;
    endfunction

    function logic [31:0] readback(int index);
      if (index >= READBACK_WORDS)
        return 32'h0;
      return {16'(coef[2*index + 1]), 16'(coef[2*index])};
    endfunction
  endclass

  // Pass sums of one snapshot
  class snapshot_sums;
    int sum [KERNEL_COEFS];
    longint first_cycle;
    int candidate_scale [$];
    int candidate_mu [$];

    longint window_start;
    int level [LANES][SNAPSHOT_SYMBOLS];
    int residual [LANES][SNAPSHOT_SYMBOLS];

    // Correlate decisions against neighbor residuals
    function void compute(const ref beat_t beats [BEATS]);
      int offsets [NEIGHBORS];
      offsets = '{-2, -1, 1, 2};

      for (int b = 0; b < BEATS; b++)
        for (int l = 0; l < LANES; l++)
          for (int s = 0; s < SYMBOLS; s++) begin
            logic [9:0] symbol;
            symbol = beats[b][40*l + 10*s +: 10];
            level[l][4*b + s] = 2 * int'(symbol[1:0]) - 3;
            residual[l][4*b + s] = int'($signed(symbol[9:2]));
          end

      for (int p = 0; p < PASSES; p++)
        for (int l = 0; l < LANES; l++)
          for (int j = 0; j < NEIGHBORS; j++)
            for (int t = 0; t < TAPS; t++) begin
              int n;
              int d;
              int total;
              n = l + offsets[j];
              d = p * TAPS + t;
              total = 0;
              if (n >= 0 && n < LANES)
                for (int k = d; k < SNAPSHOT_SYMBOLS; k++)
                  total += level[l][k - d] * residual[n][k];
              sum[((p * LANES + l) * NEIGHBORS + j) * TAPS + t] = total;
            end
    endfunction
  endclass

  // Scale one pass sum
  function automatic int scale_sum(int sum, int scale);
    longint product;
    longint rounded;
    product = longint'(sum) * longint'(scale) + 64'sd32768;
    rounded = product >>> 16;
    if (rounded > 32767)
      return 32767;
    if (rounded < -32768)
      return -32768;
    return int'(rounded);
  endfunction

  // Update one coefficient
  function automatic int update_coef(int old, int target, int mu);
    int round;
    round = (mu > 0) ? (1 << (mu - 1)) : 0;
    return old + ((target - old + round) >>> mu);
  endfunction

  // Build the next set from sums, the current set and the sampled registers
  function automatic kernel_set next_set(snapshot_sums sums, kernel_set current, int scale, int mu);
    kernel_set result;
    result = new();
    result.scale = scale;
    result.mu = mu;
    foreach (result.coef[i]) begin
      int old;
      old = (current == null) ? 0 : current.coef[i];
      result.coef[i] = update_coef(old, scale_sum(sums.sum[i], scale), mu);
    end
    return result;
  endfunction

endpackage
