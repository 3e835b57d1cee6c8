// Coua-EQA scoreboard arithmetic

package coua_eqa_ref_pkg;

  localparam int ROWS = 128;
  localparam int PLANES = 10;
  localparam int TAPS = 36;

  typedef logic [63:0] word_t;

  // Loop bounds as variables, so that the simulator build keeps these loops rolled
  int tap_limit = TAPS;
  int row_limit = ROWS;
  int lane_limit = 64;
  int level_limit = 4;
  int bit_limit = 7;

  // Window under evaluation, shared rather than passed, so that no call copies it
  word_t window [PLANES][ROWS];

  function automatic int sign_extend(input longint value, input int bits);
    longint shifted;
    shifted = value << (64 - bits);
    return int'(shifted >>> (64 - bits));
  endfunction

  // Correlate error signs against delayed sample signs
  function automatic void correlate(output int corr[TAPS]);
    logic [191:0] signs;
    logic [191:0] valid;
    logic [63:0] shifted_signs;
    logic [63:0] shifted_valid;
    int offset;

    for (int k = 0; k < tap_limit; k++) corr[k] = 0;

    for (int r = 0; r < row_limit; r++) begin
      signs = {(r < ROWS - 1) ? window[6][r + 1] : 64'd0, window[6][r], (r > 0) ? window[6][r - 1] : 64'd0};
      valid = {(r < ROWS - 1) ? {64{1'b1}} : 64'd0, {64{1'b1}}, (r > 0) ? {64{1'b1}} : 64'd0};
      for (int k = 0; k < tap_limit; k++) begin
        offset = 64 + 4 - k;
        shifted_signs = signs[offset +: 64];
        shifted_valid = valid[offset +: 64];
        corr[k] += 2 * $countones((window[9][r] ^ shifted_signs) & shifted_valid) - $countones(shifted_valid);
      end
    end
  endfunction

  // Apply one leaky sign-sign step to a tap
  function automatic int update_tap(input int coef, input int corr, input int step, input int leak,
                                    input int clamp, input int deadzone);
    int value;
    int magnitude;
    value = coef;
    if (corr > deadzone || -corr > deadzone) value = (corr > 0) ? value - step : value + step;

    magnitude = (value < 0) ? -value : value;
    magnitude = (magnitude > leak) ? magnitude - leak : 0;
    value = (value < 0) ? -magnitude : magnitude;

    if (value > clamp) value = clamp;
    if (value < -clamp) value = -clamp;
    return sign_extend(longint'(value), 10);
  endfunction

  function automatic void update_bank(input int coef_in[TAPS], input int corr[TAPS], input int step,
                                      input int leak, input int clamp, input int deadzone,
                                      output int coef_out[TAPS]);
    for (int k = 0; k < tap_limit; k++) begin
      if (k == 3 || k == 4) coef_out[k] = coef_in[k];
      else coef_out[k] = update_tap(coef_in[k], corr[k], step, leak, clamp, deadzone);
    end
  endfunction

  // Accumulate CTLE energies and level statistics
  function automatic void ctle_statistics(output longint high,
                                          output longint low, output longint level_sum[4],
                                          output longint level_count[4]);
    int previous;
    int sample;
    int level;
    int difference;
    logic [6:0] code;
    high = 0;
    low = 0;
    for (int d = 0; d < level_limit; d++) begin
      level_sum[d] = 0;
      level_count[d] = 0;
    end
    previous = 0;
    for (int r = 0; r < row_limit; r++) begin
      for (int lane = 0; lane < lane_limit; lane++) begin
        for (int b = 0; b < bit_limit; b++) code[b] = window[b][r][lane];
        sample = sign_extend(longint'(code), 7);
        level = {window[8][r][lane], window[7][r][lane]};
        level_sum[level] += sample;
        level_count[level] += 1;
        if (r > 0 || lane > 0) begin
          difference = sample - previous;
          high += (difference < 0) ? -difference : difference;
          difference = sample + previous;
          low += (difference < 0) ? -difference : difference;
        end
        previous = sample;
      end
    end
  endfunction

  function automatic int peak_step(input int peak, input longint high, input longint low, input int target,
                                   input int hysteresis, input bit enable);
    if (!enable) return peak;
    if (256 * high < target * low) return (peak < 31) ? peak + 1 : 31;
    if (256 * high > (target + hysteresis) * low) return (peak > 0) ? peak - 1 : 0;
    return peak;
  endfunction

endpackage
