module inner_detector (
  input          clk,
  input          reset_n,
  input          scan_en,
  input          forward_start,
  input          backward_start,
  input          first_pass,
  output         forward_done,
  output         backward_done,
  output         count_read_enable,
  output [8:0]   count_read_address,
  input          llr_valid,
  input  [127:0] llr,
  output         apriori_read_enable,
  output [8:0]   apriori_read_address,
  input  [23:0]  apriori_read_data,
  output         extrinsic_write_enable,
  output [8:0]   extrinsic_write_address,
  output [23:0]  extrinsic_write_data,
  input          posterior_read_enable,
  input  [8:0]   posterior_read_address,
  output [63:0]  posterior_read_data
);

  // stage k holds the symbol whose count read was requested k cycles earlier, and stages 6 and
  // later carry backward symbols only
  localparam LAST_STAGE = 11;

  function signed [9:0] maximum10;
    input signed [9:0] a;
    input signed [9:0] b;
    begin
      maximum10 = (a >= b) ? a : b;
    end
  endfunction

  function signed [11:0] maximum12;
    input signed [11:0] a;
    input signed [11:0] b;
    begin
      maximum12 = (a >= b) ? a : b;
    end
  endfunction

  wire core_clk;
  wire backward_clk;

  reg  [LAST_STAGE:0] stage_valid;
  reg  [8:0]          stage_address [0:LAST_STAGE];
  reg                 backward_phase;
  reg                 first_pass_reg;
  reg                 forward_done_reg;
  reg                 backward_done_reg;
  reg                 apriori_enable_reg;
  reg  [8:0]          apriori_address_reg;
  reg                 alpha_enable;
  reg                 alpha_write;
  reg  [8:0]          alpha_address;
  wire [31:0]         alpha_read_data;
  wire                posterior_write;
  wire                posterior_enable;
  wire [8:0]          posterior_address;

  wire                pipeline_busy;
  wire                phase_start;
  wire [8:0]          last_address;

  assign phase_start = forward_start | backward_start;
  assign pipeline_busy = |stage_valid;
  assign last_address = backward_phase ? 9'd0 : 9'd511;

  // clock gates
  clock_gate u_gate (
    .clk         (clk),
    .enable      (phase_start | pipeline_busy),
    .test_enable (scan_en),
    .gated_clk   (core_clk)
  );

  clock_gate u_backward_gate (
    .clk         (clk),
    .enable      (backward_phase & pipeline_busy),
    .test_enable (scan_en),
    .gated_clk   (backward_clk)
  );

  // symbol issue and stage control
  always @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      backward_phase <= 1'b0;
      stage_valid[0] <= 1'b0;
    end else if (forward_start) begin
      backward_phase <= 1'b0;
      stage_valid[0] <= 1'b1;
    end else if (backward_start) begin
      backward_phase <= 1'b1;
      stage_valid[0] <= 1'b1;
    end else if (stage_valid[0] && stage_address[0] == last_address) begin
      stage_valid[0] <= 1'b0;
    end
  end

  always @(posedge core_clk) begin
    if (forward_start) begin
      stage_address[0] <= 9'd0;
    end else if (backward_start) begin
      stage_address[0] <= 9'd511;
    end else if (backward_phase) begin
      stage_address[0] <= stage_address[0] - 9'd1;
    end else begin
      stage_address[0] <= stage_address[0] + 9'd1;
    end
  end

  genvar k;
  generate
    for (k = 1; k <= LAST_STAGE; k = k + 1) begin : stage
      always @(posedge core_clk or negedge reset_n) begin
        if (!reset_n) begin
          stage_valid[k] <= 1'b0;
        end else if (k == 6) begin
          stage_valid[k] <= stage_valid[k-1] & backward_phase;
        end else begin
          stage_valid[k] <= stage_valid[k-1];
        end
      end

      always @(posedge core_clk) begin
        stage_address[k] <= stage_address[k-1];
      end
    end
  endgenerate

  // first_pass is a level for the whole pass and is valid with the start pulse, so a local copy is exact
  always @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      first_pass_reg <= 1'b0;
    end else begin
      first_pass_reg <= first_pass;
    end
  end

  // a-priori and alpha requests
  always @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      apriori_enable_reg <= 1'b0;
      alpha_enable <= 1'b0;
      alpha_write <= 1'b0;
    end else begin
      apriori_enable_reg <= stage_valid[0] & ~first_pass_reg;
      alpha_enable <= backward_phase ? stage_valid[1] : stage_valid[4];
      alpha_write <= ~backward_phase & stage_valid[4];
    end
  end

  always @(posedge core_clk) begin
    apriori_address_reg <= stage_address[0];
    alpha_address <= backward_phase ? stage_address[1] : stage_address[4];
  end

  // done pulses stay on the free clock because the gate closes as they rise
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      forward_done_reg <= 1'b0;
      backward_done_reg <= 1'b0;
    end else begin
      forward_done_reg <= stage_valid[5] & ~backward_phase & (stage_address[5] == 9'd511);
      backward_done_reg <= stage_valid[LAST_STAGE] & (stage_address[LAST_STAGE] == 9'd0);
    end
  end

  assign forward_done = forward_done_reg;
  assign backward_done = backward_done_reg;
  assign count_read_enable = stage_valid[0];
  assign count_read_address = stage_address[0];
  assign apriori_read_enable = apriori_enable_reg;
  assign apriori_read_address = apriori_address_reg;

  // stage 3: a-priori sums and branch metrics
  wire signed [5:0] apriori [0:3];
  wire signed [6:0] apriori_23 [0:3];
  reg  signed [5:0] apriori_stage4 [0:3];
  reg  signed [5:0] apriori_stage5 [0:3];
  reg  signed [5:0] apriori_stage6 [0:3];
  reg  signed [5:0] apriori_stage7 [0:3];

  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : bit_apriori
      assign apriori[i] = first_pass_reg ? 6'sd0 : $signed(apriori_read_data[6*i+5:6*i]);

      always @(posedge core_clk) begin
        apriori_stage4[i] <= apriori[i];
        apriori_stage5[i] <= apriori_stage4[i];
      end

      always @(posedge backward_clk) begin
        apriori_stage6[i] <= apriori_stage5[i];
        apriori_stage7[i] <= apriori_stage6[i];
      end
    end
  endgenerate

  // index 2*v2 + v3
  assign apriori_23[0] = 7'sd0;
  assign apriori_23[1] = apriori[3];
  assign apriori_23[2] = apriori[2];
  assign apriori_23[3] = apriori[2] + apriori[3];

  // branches from state s = w[3] have v0 = 0 (gamma_base), the others add lambda_0 (gamma_shifted)
  reg  signed [9:0] gamma_base [0:15];
  reg  signed [9:0] gamma_shifted [0:15];
  reg  signed [9:0] gamma_base_stage5 [0:15];
  wire signed [9:0] gamma [0:31];

  genvar w;
  generate
    for (w = 0; w < 16; w = w + 1) begin : slot_branch
      localparam integer W3 = (w >> 3) & 1;
      localparam integer V1 = W3 ^ ((w >> 2) & 1);
      localparam integer V2 = ((w >> 2) & 1) ^ ((w >> 1) & 1);
      localparam integer V3 = ((w >> 1) & 1) ^ (w & 1);

      wire signed [7:0] slot_llr;
      wire signed [9:0] base_sum;

      assign slot_llr = llr[8*w+7:8*w];
      assign base_sum = slot_llr + ((V1 == 1) ? apriori[1] : 6'sd0) + apriori_23[2*V2+V3];

      always @(posedge core_clk) begin
        gamma_base[w] <= base_sum;
        gamma_shifted[w] <= base_sum + apriori[0];
      end

      always @(posedge backward_clk) begin
        gamma_base_stage5[w] <= gamma_base[w];
      end

      // gamma(s, w) at index 16*s + w
      assign gamma[16*W3+w] = gamma_base[w];
      assign gamma[16*(1-W3)+w] = gamma_shifted[w];
    end
  endgenerate

  // stage 4: G(s, t), maximum over the eight slots with w[0] = t
  wire signed [9:0] pair_maximum [0:3];
  wire signed [9:0] half_maximum [0:7];
  reg  signed [9:0] half_maximum_stage5 [0:7];
  reg  signed [9:0] transition [0:3];

  // half_maximum[4*s + 2*w3 + t] is the maximum over w2 and w1 of gamma(s, w)
  genvar s;
  genvar t;
  genvar u;
  generate
    for (s = 0; s < 2; s = s + 1) begin : from_state
      for (t = 0; t < 2; t = t + 1) begin : to_state
        wire signed [9:0] level1 [0:3];

        assign level1[0] = maximum10(gamma[16*s+0+t], gamma[16*s+2+t]);
        assign level1[1] = maximum10(gamma[16*s+4+t], gamma[16*s+6+t]);
        assign level1[2] = maximum10(gamma[16*s+8+t], gamma[16*s+10+t]);
        assign level1[3] = maximum10(gamma[16*s+12+t], gamma[16*s+14+t]);
        assign half_maximum[4*s+t] = maximum10(level1[0], level1[1]);
        assign half_maximum[4*s+2+t] = maximum10(level1[2], level1[3]);
        assign pair_maximum[2*s+t] = maximum10(half_maximum[4*s+t], half_maximum[4*s+2+t]);

        always @(posedge backward_clk) begin
          half_maximum_stage5[4*s+t] <= half_maximum[4*s+t];
          half_maximum_stage5[4*s+2+t] <= half_maximum[4*s+2+t];
        end
      end
    end
  endgenerate

  // the recursion reads transition[2*x + y], x the updated state, so forward takes G transposed
  always @(posedge core_clk) begin
    transition[0] <= pair_maximum[0];
    transition[1] <= backward_phase ? pair_maximum[1] : pair_maximum[2];
    transition[2] <= backward_phase ? pair_maximum[2] : pair_maximum[1];
    transition[3] <= pair_maximum[3];
  end

  // stage 4 backward: alpha read back, best state entry per w[3]
  wire signed [10:0] alpha [0:1];
  wire signed [11:0] alpha_shifted [0:1];
  reg  signed [10:0] alpha_stage5 [0:1];
  reg  signed [11:0] entry_stage5 [0:1];

  // entry(x) = max(alpha(x), alpha(not x) + lambda_0) is the best start for slots with w[3] = x
  assign alpha[0] = alpha_read_data[10:0];
  assign alpha[1] = alpha_read_data[26:16];
  assign alpha_shifted[0] = alpha[1] + apriori_stage4[0];
  assign alpha_shifted[1] = alpha[0] + apriori_stage4[0];

  always @(posedge backward_clk) begin
    alpha_stage5[0] <= alpha[0];
    alpha_stage5[1] <= alpha[1];
    entry_stage5[0] <= maximum12(alpha[0], alpha_shifted[0]);
    entry_stage5[1] <= maximum12(alpha[1], alpha_shifted[1]);
  end

  // stage 5: state recursion, two-way add-compare-select and normalization
  // the normalized metrics are 0 and B(1) - B(0) or B(0) - B(1), so every difference of candidates
  // c(x, y) = metric(y) + transition[2*x + y] is formed in parallel with the compares and then selected
  reg  signed [10:0] state_metric [0:1];
  wire signed [11:0] compare_0;
  wire signed [11:0] compare_1;
  wire signed [11:0] difference [0:3];
  wire signed [11:0] negated [0:3];
  wire signed [11:0] difference_01;
  wire signed [11:0] difference_10;

  assign compare_0 = state_metric[0] - state_metric[1] + transition[0] - transition[1];
  assign compare_1 = state_metric[0] - state_metric[1] + transition[2] - transition[3];

  // difference[2*a + b] = c(0, a) - c(1, b)
  assign difference[0] = transition[0] - transition[2];
  assign difference[1] = state_metric[0] + transition[0] - state_metric[1] - transition[3];
  assign difference[2] = state_metric[1] + transition[1] - state_metric[0] - transition[2];
  assign difference[3] = transition[1] - transition[3];
  assign negated[0] = transition[2] - transition[0];
  assign negated[1] = state_metric[1] + transition[3] - state_metric[0] - transition[0];
  assign negated[2] = state_metric[0] + transition[2] - state_metric[1] - transition[1];
  assign negated[3] = transition[3] - transition[1];

  assign difference_01 = difference[{compare_0[11], compare_1[11]}];
  assign difference_10 = negated[{compare_0[11], compare_1[11]}];

  always @(posedge core_clk) begin
    if (forward_start) begin
      state_metric[0] <= 11'sd0;
      state_metric[1] <= -11'sd512;
    end else if (backward_start) begin
      state_metric[0] <= 11'sd0;
      state_metric[1] <= 11'sd0;
    end else if (stage_valid[5]) begin
      state_metric[0] <= difference_01[11] ? difference_01[10:0] : 11'sd0;
      state_metric[1] <= difference_01[11] ? 11'sd0 : difference_10[10:0];
    end
  end

  // alpha memory, written forward and read backward
  sram_1p_512x32 u_alpha (
    .clk          (clk),
    .enable       (alpha_enable),
    .write_enable (alpha_write),
    .address      (alpha_address),
    .write_data   ({{5{state_metric[1][10]}}, state_metric[1], {5{state_metric[0][10]}}, state_metric[0]}),
    .read_data    (alpha_read_data)
  );

  // stage 5: slot posteriors P(w) and the bit 0 maxima over all candidates M(s, w)
  wire signed [11:0] half_candidate [0:7];
  wire signed [11:0] candidate_pair [0:3];
  reg  signed [11:0] slot_posterior [0:15];
  reg  signed [11:0] bit0_zero_maximum;
  reg  signed [11:0] bit0_one_maximum;

  generate
    for (w = 0; w < 16; w = w + 1) begin : posterior_sum
      always @(posedge backward_clk) begin
        slot_posterior[w] <= gamma_base_stage5[w] + state_metric[w%2] + entry_stage5[w/8];
      end
    end

    // half_candidate[4*s + 2*w3 + t], v0 = s ^ w3
    for (u = 0; u < 8; u = u + 1) begin : candidate_group
      assign half_candidate[u] = alpha_stage5[u/4] + state_metric[u%2] + half_maximum_stage5[u];
    end

    for (u = 0; u < 4; u = u + 1) begin : candidate_reduce
      assign candidate_pair[u] = maximum12(half_candidate[2*u], half_candidate[2*u+1]);
    end
  endgenerate

  always @(posedge backward_clk) begin
    bit0_zero_maximum <= maximum12(candidate_pair[0], candidate_pair[3]);
    bit0_one_maximum <= maximum12(candidate_pair[1], candidate_pair[2]);
  end

  // stage 6: bit 0 message, bit-pair maxima, first max-star level, posterior offsets
  wire signed [11:0] posterior_maximum;
  wire signed [11:0] bit0_value;
  reg         [5:0]  extrinsic0_stage7;
  reg  signed [11:0] pair_12 [0:3];
  reg  signed [11:0] pair_23 [0:3];
  wire signed [11:0] pattern_maximum [0:7];
  reg         [4:0]  maximum_low_stage7;
  reg         [4:0]  maximum_low_stage8;
  reg         [4:0]  maximum_low_stage9;
  reg         [4:0]  maximum_low_stage10;
  reg         [4:0]  offset_stage7 [0:15];
  reg         [4:0]  offset_stage8 [0:15];
  reg         [4:0]  offset_stage9 [0:15];
  reg         [4:0]  offset_stage10 [0:15];
  wire signed [11:0] maxstar_level1 [0:7];
  wire        [2:0]  correction_level1 [0:7];
  reg  signed [11:0] maxstar_stage7 [0:7];
  reg         [2:0]  correction_stage7 [0:7];

  assign bit0_value = bit0_one_maximum - bit0_zero_maximum - apriori_stage6[0];

  always @(posedge backward_clk) begin
    if (bit0_value > 12'sd31) begin
      extrinsic0_stage7 <= 6'sd31;
    end else if (bit0_value < -12'sd31) begin
      extrinsic0_stage7 <= -6'sd31;
    end else begin
      extrinsic0_stage7 <= bit0_value[5:0];
    end
  end

  // bits 1 to 3 depend on w alone, and pattern u = 4*v1 + 2*v2 + v3 holds slots w and 15 - w
  generate
    for (u = 0; u < 8; u = u + 1) begin : pattern
      localparam integer W2 = (u >> 2) & 1;
      localparam integer W1 = ((u >> 1) & 1) ^ W2;
      localparam integer W0 = (u & 1) ^ W1;
      localparam integer LOW = 4*W2 + 2*W1 + W0;

      assign pattern_maximum[u] = maximum12(slot_posterior[LOW], slot_posterior[15-LOW]);
    end

    for (u = 0; u < 4; u = u + 1) begin : bit_pair
      always @(posedge backward_clk) begin
        pair_12[u] <= maximum12(pattern_maximum[2*u], pattern_maximum[2*u+1]);
        pair_23[u] <= maximum12(pattern_maximum[u], pattern_maximum[u+4]);
      end
    end
  endgenerate

  // the largest P(w) is the larger bit 0 maximum
  assign posterior_maximum = maximum12(bit0_zero_maximum, bit0_one_maximum);

  generate
    for (w = 0; w < 16; w = w + 1) begin : offset
      wire [11:0] below_maximum;

      // offsets of 31 or more give q = 15 whatever Z is
      assign below_maximum = posterior_maximum - slot_posterior[w];

      always @(posedge backward_clk) begin
        offset_stage7[w] <= (|below_maximum[11:5]) ? 5'd31 : below_maximum[4:0];
        offset_stage8[w] <= offset_stage7[w];
        offset_stage9[w] <= offset_stage8[w];
        offset_stage10[w] <= offset_stage9[w];
      end
    end

    for (u = 0; u < 8; u = u + 1) begin : maxstar_first
      inner_maxstar u_maxstar (
        .a            (slot_posterior[2*u]),
        .a_correction (3'd0),
        .b            (slot_posterior[2*u+1]),
        .b_correction (3'd0),
        .maximum      (maxstar_level1[u]),
        .correction   (correction_level1[u])
      );

      always @(posedge backward_clk) begin
        maxstar_stage7[u] <= maxstar_level1[u];
        correction_stage7[u] <= correction_level1[u];
      end
    end
  endgenerate

  always @(posedge backward_clk) begin
    maximum_low_stage7 <= posterior_maximum[4:0];
    maximum_low_stage8 <= maximum_low_stage7;
    maximum_low_stage9 <= maximum_low_stage8;
    maximum_low_stage10 <= maximum_low_stage9;
  end

  // stage 7: extrinsic messages, second max-star level
  wire signed [11:0] bit_maximum_one [1:3];
  wire signed [11:0] bit_maximum_zero [1:3];
  reg         [5:0]  extrinsic [0:3];
  wire signed [11:0] maxstar_level2 [0:3];
  wire        [2:0]  correction_level2 [0:3];
  reg  signed [11:0] maxstar_stage8 [0:3];
  reg         [2:0]  correction_stage8 [0:3];

  // pair_12 index 2*v1 + v2, pair_23 index 2*v2 + v3
  assign bit_maximum_one[1] = maximum12(pair_12[2], pair_12[3]);
  assign bit_maximum_zero[1] = maximum12(pair_12[0], pair_12[1]);
  assign bit_maximum_one[2] = maximum12(pair_12[1], pair_12[3]);
  assign bit_maximum_zero[2] = maximum12(pair_12[0], pair_12[2]);
  assign bit_maximum_one[3] = maximum12(pair_23[1], pair_23[3]);
  assign bit_maximum_zero[3] = maximum12(pair_23[0], pair_23[2]);

  always @(posedge backward_clk) begin
    extrinsic[0] <= extrinsic0_stage7;
  end

  generate
    for (i = 1; i < 4; i = i + 1) begin : message
      wire signed [11:0] message_value;

      assign message_value = bit_maximum_one[i] - bit_maximum_zero[i] - apriori_stage7[i];

      always @(posedge backward_clk) begin
        if (message_value > 12'sd31) begin
          extrinsic[i] <= 6'sd31;
        end else if (message_value < -12'sd31) begin
          extrinsic[i] <= -6'sd31;
        end else begin
          extrinsic[i] <= message_value[5:0];
        end
      end
    end

    for (i = 0; i < 4; i = i + 1) begin : message_field
      assign extrinsic_write_data[6*i+5:6*i] = extrinsic[i];
    end

    for (u = 0; u < 4; u = u + 1) begin : maxstar_second
      inner_maxstar u_maxstar (
        .a            (maxstar_stage7[2*u]),
        .a_correction (correction_stage7[2*u]),
        .b            (maxstar_stage7[2*u+1]),
        .b_correction (correction_stage7[2*u+1]),
        .maximum      (maxstar_level2[u]),
        .correction   (correction_level2[u])
      );

      always @(posedge backward_clk) begin
        maxstar_stage8[u] <= maxstar_level2[u];
        correction_stage8[u] <= correction_level2[u];
      end
    end
  endgenerate

  assign extrinsic_write_enable = stage_valid[8];
  assign extrinsic_write_address = stage_address[8];

  // stages 8 and 9: last max-star levels give Z
  wire signed [11:0] maxstar_level3 [0:1];
  wire        [2:0]  correction_level3 [0:1];
  reg  signed [11:0] maxstar_stage9 [0:1];
  reg         [2:0]  correction_stage9 [0:1];
  wire signed [11:0] normalizer_maximum;
  wire        [2:0]  normalizer_correction;
  reg         [4:0]  normalizer_low;
  reg         [2:0]  normalizer_correction_reg;

  generate
    for (u = 0; u < 2; u = u + 1) begin : maxstar_third
      inner_maxstar u_maxstar (
        .a            (maxstar_stage8[2*u]),
        .a_correction (correction_stage8[2*u]),
        .b            (maxstar_stage8[2*u+1]),
        .b_correction (correction_stage8[2*u+1]),
        .maximum      (maxstar_level3[u]),
        .correction   (correction_level3[u])
      );

      always @(posedge backward_clk) begin
        maxstar_stage9[u] <= maxstar_level3[u];
        correction_stage9[u] <= correction_level3[u];
      end
    end
  endgenerate

  inner_maxstar u_maxstar_last (
    .a            (maxstar_stage9[0]),
    .a_correction (correction_stage9[0]),
    .b            (maxstar_stage9[1]),
    .b_correction (correction_stage9[1]),
    .maximum      (normalizer_maximum),
    .correction   (normalizer_correction)
  );

  // only the low five bits of Z take part in the offset below
  always @(posedge backward_clk) begin
    normalizer_low <= normalizer_maximum[4:0];
    normalizer_correction_reg <= normalizer_correction;
  end

  // stage 10: q(w) = min(15, (Z - P(w)) >> 1), with Z - P(w) split at the largest P
  wire [4:0] normalizer_offset;
  reg  [63:0] posterior_word;

  // Z exceeds the largest P by 0 to 16, so five bits of each suffice
  assign normalizer_offset = normalizer_low + normalizer_correction_reg - maximum_low_stage10;

  generate
    for (w = 0; w < 16; w = w + 1) begin : quantize
      wire [5:0] distance;

      assign distance = normalizer_offset + offset_stage10[w];

      always @(posedge backward_clk) begin
        posterior_word[4*w+3:4*w] <= distance[5] ? 4'd15 : distance[4:1];
      end
    end
  endgenerate

  // posterior memory, written backward and read by the estimator in the outer phase
  assign posterior_write = stage_valid[LAST_STAGE];
  assign posterior_enable = posterior_write | posterior_read_enable;
  assign posterior_address = posterior_write ? stage_address[LAST_STAGE] : posterior_read_address;

  sram_1p_512x64 u_posterior (
    .clk          (clk),
    .enable       (posterior_enable),
    .write_enable (posterior_write),
    .address      (posterior_address),
    .write_data   (posterior_word),
    .read_data    (posterior_read_data)
  );

  // checks
  always @(posedge clk) begin
    if (reset_n) begin
      assert (llr_valid == stage_valid[3]) else $error("inner_detector: branch metrics out of step with count reads");
      assert (!(phase_start && (|stage_valid[5:0]))) else $error("inner_detector: phase start while the recursion is busy");
      assert (!(posterior_write && posterior_read_enable)) else $error("inner_detector: posterior read during backward writes");
    end
  end

endmodule
