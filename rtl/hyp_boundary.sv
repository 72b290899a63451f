// Occasion-boundary outcome of one hypothesis entry
module hyp_boundary (
  input  logic       valid,
  input  logic [1:0] level,
  input  logic       hit,
  input  logic [6:0] best,
  input  logic [6:0] parent,
  input  logic [2:0] miss,
  input  logic [2:0] miss_limit,
  output logic       report,
  output logic       lists,
  output logic [5:0] list_address,
  output logic       next_valid,
  output logic [1:0] next_level,
  output logic [6:0] next_parent,
  output logic [2:0] next_miss
);

  logic       descend;
  logic       missed;
  logic [3:0] miss_count;
  logic       expire;
  logic       keep;
  logic [4:0] list_parent;
  logic       child_narrow;

  // Outcome
  assign report = valid & hit & level[1];
  assign descend = valid & hit & ~level[1];
  assign missed = valid & ~hit;
  assign miss_count = {1'b0, miss} + 4'd1;
  assign expire = missed & (miss_count >= {1'b0, miss_limit});
  assign keep = missed & ~expire;

  // Parent to list
  assign lists = descend | (keep & (level != 2'd0));
  assign list_parent = descend ? best[4:0] : parent[4:0];
  assign child_narrow = descend ? (level == 2'd1) : level[1];
  assign list_address = child_narrow ? {1'b1, list_parent} : {3'b000, list_parent[2:0]};

  // Entry after the boundary
  assign next_valid = valid & ~report & ~expire;
  assign next_level = descend ? level + 2'd1 : level;
  assign next_parent = descend ? best : parent;
  assign next_miss = keep ? miss_count[2:0] : 3'd0;

endmodule
