// Four-key sorter
module dlc_sort4 (
  input  logic [151:0] keys,
  input  logic [3:0]   present,
  output logic [151:0] sorted_keys,
  output logic [2:0]   count
);

  logic [38:0] value [4];
  logic [3:0]  ahead [4];
  logic [1:0]  rank [4];

  // put absent entries behind every present one
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      value[i] = {~present[i], keys[38*i +: 38]};
    end
  end

  // compare every pair once, ties broken by position
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      ahead[i] = 4'b0000;
    end
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        ahead[i][j] = value[i] <= value[j];
        ahead[j][i] = ~ahead[i][j];
      end
    end
  end

  // count the entries ahead of each one
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      rank[i] = 2'd0;
      for (int j = 0; j < 4; j++) begin
        if (j != i) begin
          rank[i] = rank[i] + {1'b0, ahead[j][i]};
        end
      end
    end
  end

  // place each key at its rank
  always_comb begin
    sorted_keys = '0;
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 4; i++) begin
        if (rank[i] == p[1:0]) begin
          sorted_keys[38*p +: 38] = sorted_keys[38*p +: 38] | keys[38*i +: 38];
        end
      end
    end
  end

  // count the present entries
  always_comb begin
    count = 3'd0;
    for (int i = 0; i < 4; i++) begin
      count = count + {2'b00, present[i]};
    end
  end

endmodule
