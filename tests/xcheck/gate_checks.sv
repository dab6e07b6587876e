// Clock gate checkers that xcheck_tb binds into every clock_gate and every kit gate cell

package gate_census;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int SHOWN_UNKNOWNS = 12;

  bit    armed = 1'b0;
  int    unknown_count = 0;
  int    falling_edges [string];
  string cells [$];

  function automatic string parent(string path);
    for (int index = path.len() - 1; index > 0; index--) begin
      if (path[index] == ".") begin
        return path.substr(0, index - 1);
      end
    end
    return "";
  endfunction

  function automatic void add_gate(string gate);
    falling_edges[gate] = 0;
  endfunction

  function automatic void add_cell(string cell_path);
    cells.push_back(cell_path);
  endfunction

  function automatic void sample(string gate, logic enable, logic test_enable);
    if (armed) begin
      falling_edges[gate]++;
      if ($isunknown({enable, test_enable})) begin
        unknown_count++;
        if (unknown_count <= SHOWN_UNKNOWNS) begin
          $error("%t: unknown clock gate enable at %s: enable %b test_enable %b",
                 $realtime, gate, enable, test_enable);
        end
      end
    end
  endfunction

endpackage

// Bound into clock_gate: reads the enables at each falling edge of the gate's own clock
module gate_enable_check (
  input logic clk,
  input logic enable,
  input logic test_enable
);

  string gate;

  initial begin
    gate = gate_census::parent($sformatf("%m"));
    gate_census::add_gate(gate);
  end

  always @(negedge clk) begin
    gate_census::sample(gate, enable, test_enable);
  end

endmodule

// Bound into the kit cell, so that a cell placed outside the wrapper is counted too
module gate_cell_record;

  initial begin
    gate_census::add_cell(gate_census::parent($sformatf("%m")));
  end

endmodule
