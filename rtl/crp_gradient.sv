// Gradient orientation bins and weights of two pixels a cycle.
module crp_gradient (
  input  logic        clk,

  // STAGE 2 WINDOWS
  input  logic [15:0] current_pair,     // pixels 2m + 1 and 2m of line y
  input  logic [7:0]  current_left,     // pixel 2m - 1 of line y
  input  logic [15:0] previous_pair,    // the same pixels of line y - 1
  input  logic [7:0]  previous_left,

  // STAGE 6 VOTES
  output logic [3:0]  bin_a,            // pixel 2m - 1
  output logic [3:0]  weight_a,
  output logic [3:0]  bin_b,            // pixel 2m
  output logic [3:0]  weight_b
);

  // Boundary pairs k and 16 - k share both products, since C(16 - k) = -C(k)
  // and S(16 - k) = S(k). The pairs are listed by k = 1, 2, 3, 5, 6, 7.
  localparam int PAIRS = 6;
  localparam logic signed [20:0] COSINE [PAIRS] = '{21'sd1004, 21'sd946, 21'sd851, 21'sd569, 21'sd392, 21'sd200};
  localparam logic signed [20:0] SINE [PAIRS] = '{21'sd200, 21'sd392, 21'sd569, 21'sd851, 21'sd946, 21'sd1004};
  localparam int BOUNDARY [PAIRS] = '{1, 2, 3, 5, 6, 7};

  // WINDOWS
  logic [7:0] top_left [2];
  logic [7:0] top_right [2];
  logic [7:0] bottom_left [2];
  logic [7:0] bottom_right [2];

  assign top_left[0] = previous_left;
  assign top_right[0] = previous_pair[7:0];
  assign bottom_left[0] = current_left;
  assign bottom_right[0] = current_pair[7:0];
  assign top_left[1] = previous_pair[7:0];
  assign top_right[1] = previous_pair[15:8];
  assign bottom_left[1] = current_pair[7:0];
  assign bottom_right[1] = current_pair[15:8];

  // STAGE 3 DIFFERENCES
  logic signed [9:0] gradient_x [2];
  logic signed [9:0] gradient_y [2];

  always_ff @(posedge clk) begin
    for (int v = 0; v < 2; v++) begin
      gradient_x[v] <= ({2'b0, top_right[v]} + {2'b0, bottom_right[v]}) - ({2'b0, top_left[v]} + {2'b0, bottom_left[v]});
      gradient_y[v] <= ({2'b0, bottom_left[v]} + {2'b0, bottom_right[v]}) - ({2'b0, top_left[v]} + {2'b0, top_right[v]});
    end
  end

  // STAGE 4 FOLD AND MAGNITUDES
  // Folding negates gx and gy together, which only flips the sign of every
  // boundary term. So the products are taken from the unfolded values, beside
  // the fold decision, and stage 5 turns the fold into a carry-in and a flip.
  logic               negate [2];
  logic               fold [2];
  logic signed [20:0] product_x [2][PAIRS];     // gx S(k)
  logic signed [20:0] product_y [2][PAIRS];     // gy C(k)
  logic signed [10:0] ahead [2];                // gy - gx
  logic signed [10:0] behind [2];               // gy + gx
  logic signed [9:0]  across [2];               // gx
  logic [8:0]         magnitude_x [2];
  logic [8:0]         magnitude_y [2];

  always_comb begin
    for (int v = 0; v < 2; v++)
      negate[v] = gradient_y[v][9] | ((gradient_y[v] == 10'sd0) & gradient_x[v][9]);
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < 2; v++) begin
      fold[v] <= negate[v];
      for (int p = 0; p < PAIRS; p++) begin
        product_x[v][p] <= 21'(gradient_x[v]) * SINE[p];
        product_y[v][p] <= 21'(gradient_y[v]) * COSINE[p];
      end
      ahead[v] <= 11'(gradient_y[v]) - 11'(gradient_x[v]);
      behind[v] <= 11'(gradient_y[v]) + 11'(gradient_x[v]);
      across[v] <= gradient_x[v];
      magnitude_x[v] <= 9'(gradient_x[v][9] ? -gradient_x[v] : gradient_x[v]);
      magnitude_y[v] <= 9'(gradient_y[v][9] ? -gradient_y[v] : gradient_y[v]);
    end
  end

  // STAGE 5 BOUNDARY COMPARES
  // With P = gy C(k), Q = gx S(k) and f the fold, boundary k holds when
  // P - Q - f has sign f, and boundary 16 - k when P + Q - !f has sign !f.
  // C = S = 724 and C = 0 reduce to the same tests on gy - gx, gy + gx and gx.
  logic signed [21:0] lower [2][PAIRS];         // P - Q - f
  logic signed [21:0] upper [2][PAIRS];         // P + Q - !f
  logic signed [10:0] ahead_test [2];
  logic signed [10:0] behind_test [2];
  logic signed [9:0]  across_test [2];
  logic [15:1]        bound [2];
  logic [15:1]        boundary [2];
  logic [9:0]         magnitude [2];

  always_comb begin
    for (int v = 0; v < 2; v++) begin
      bound[v] = '0;
      for (int p = 0; p < PAIRS; p++) begin
        lower[v][p] = 22'(product_y[v][p]) - 22'(product_x[v][p]) - {21'd0, fold[v]};
        upper[v][p] = 22'(product_y[v][p]) + 22'(product_x[v][p]) - {21'd0, !fold[v]};
        bound[v][BOUNDARY[p]] = lower[v][p][21] ^ !fold[v];
        bound[v][16 - BOUNDARY[p]] = upper[v][p][21] ^ fold[v];
      end
      ahead_test[v] = ahead[v] - {10'd0, fold[v]};
      behind_test[v] = behind[v] - {10'd0, !fold[v]};
      across_test[v] = across[v] - {9'd0, !fold[v]};
      bound[v][4] = ahead_test[v][10] ^ !fold[v];
      bound[v][8] = across_test[v][9] ^ fold[v];
      bound[v][12] = behind_test[v][10] ^ fold[v];
    end
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < 2; v++) begin
      boundary[v] <= bound[v];
      magnitude[v] <= {1'b0, magnitude_x[v]} + {1'b0, magnitude_y[v]};
    end
  end

  // STAGE 6 BIN AND WEIGHT
  logic [3:0] count [2];
  logic [3:0] bin [2];
  logic [3:0] weight [2];

  always_comb begin
    for (int v = 0; v < 2; v++) begin
      count[v] = 4'd0;
      for (int k = 1; k < 16; k++)
        count[v] = count[v] + {3'd0, boundary[v][k]};
    end
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < 2; v++) begin
      bin[v] <= count[v];
      weight[v] <= (magnitude[v][9:7] != 3'd0) ? 4'd15 : magnitude[v][6:3];
    end
  end

  assign bin_a = bin[0];
  assign weight_a = weight[0];
  assign bin_b = bin[1];
  assign weight_b = weight[1];

endmodule
