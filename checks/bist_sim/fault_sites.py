#!/usr/bin/env python3
"""Write the fault injection processes of the BIST testbench for a netlist.

Each SRAM macro of the netlist gets one process that changes its simulation
model's memory array when that macro is the one named by +macro. The macros
are numbered as the BIST_FAIL register numbers them, in the order of the
specification's memory table.
"""
import re
import sys

WRAPPERS = ["u_enc_line0", "u_enc_line1", "u_enc_line2", "u_enc_line3",
            "u_enc_prec0", "u_enc_prec1", "u_enc_pay0", "u_enc_pay1",
            "u_dec_fetch0", "u_dec_fetch1", "u_dec_coef0", "u_dec_coef1",
            "u_dec_line0", "u_dec_line1", "u_dec_line2", "u_dec_line3"]

TEMPLATE = """
  // {name}, BIST_FAIL bit {index}
  always @(posedge {path}.CLK_MUX) begin
    if (fault_macro == {index}) begin
      aggressor_before = {path}.memory[aggressor_address][aggressor_bit];
      #1;
      if (fault_kind == "stuck") begin
        if ({path}.memory[fault_address][fault_bit] !== fault_value) begin
          activations += int'({path}.memory[fault_address][fault_bit] !== 1'bx);
          {path}.memory[fault_address][fault_bit] = fault_value;
        end
      end else if (aggressor_before === 1'b0 && {path}.memory[aggressor_address][aggressor_bit] === 1'b1) begin
        activations += int'({path}.memory[fault_address][fault_bit] !== fault_value);
        {path}.memory[fault_address][fault_bit] = fault_value;
      end
    end
  end
"""

if len(sys.argv) != 3:
    sys.exit("usage: fault_sites.py NETLIST OUT")
text = open(sys.argv[1]).read()
macros = {}
for cell, name in re.findall(r"^\s*(RM_IHPSG13_1P_\w+)\s+\\?(\S+)\s*\(", text, re.M):
    macros[name] = cell

sites = []
words = []
for index, wrapper in enumerate(WRAPPERS):
    found = [name for name in macros if name.startswith(wrapper + "/")]
    if len(found) != 1:
        sys.exit(f"{len(found)} macros under {wrapper} in {sys.argv[1]}")
    name = found[0]
    size = re.search(r"_(\d+)x64_", macros[name])
    if size is None:
        sys.exit(f"{name} is a {macros[name]}, not a 64-bit macro")
    words.append(size.group(1))
    path = f"dut.\\{name} .i_SRAM_1P_behavioral_bm_bist"
    sites.append(TEMPLATE.format(name=name, index=index, path=path))
if len(macros) != len(WRAPPERS):
    sys.exit(f"{len(macros)} macros in {sys.argv[1]}, {len(WRAPPERS)} expected")

with open(sys.argv[2], "w") as out:
    out.write(f"// Written by checks/bist_sim/fault_sites.py from {sys.argv[1]}.\n")
    out.write(f"  int macro_words [{len(words)}] = '{{{', '.join(words)}}};\n")
    out.write("".join(sites))
print(f"{len(sites)} fault sites: " + ", ".join(f"{index} {wrapper} {count}x64" for index, (wrapper, count)
                                            in enumerate(zip(WRAPPERS, words))))
