#!/usr/bin/env python3
# ============================================================================
# gen_tables.py : writes the RTL table modules from the model
# ============================================================================

import argparse
from pathlib import Path

import gsf_model

RULE = "// " + "=" * 76

MODULES = (
    ("gsf_recip_table", "reciprocal", 8, 16, gsf_model.recip_table),
    ("gsf_rsqrt_table", "inverse square-root", 9, 13, gsf_model.rsqrt_table),
    ("gsf_exp_table", "exponential", 8, 13, gsf_model.exp_table),
)


def module_text(name, title, index_bits, value_bits, values):
    label_width = len(f"{index_bits}'d{len(values) - 1}:")
    index_range = f"[{index_bits - 1}:0]"
    value_range = f"[{value_bits - 1}:0]"
    range_width = max(len(index_range), len(value_range))
    lines = [
        RULE,
        f"// {name}.sv : {title} table from model/gen_tables.py, not edited by hand",
        RULE,
        "",
        f"module {name} (",
        f"  input  logic {index_range.ljust(range_width)} index,",
        f"  output logic {value_range.ljust(range_width)} value",
        ");",
        "",
        "  always_comb begin",
        "    case (index)",
    ]
    for index, value in enumerate(values):
        label = f"{index_bits}'d{index}:".ljust(label_width)
        lines.append(f"      {label} value = {value_bits}'d{value};")
    lines += [
        "    endcase",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write the table modules into the RTL folder.")
    parser.add_argument("--out", type=Path, default=Path(__file__).resolve().parent.parent / "rtl")
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    for name, title, index_bits, value_bits, table in MODULES:
        values = table()
        assert len(values) == 1 << index_bits
        assert all(0 <= value < 1 << value_bits for value in values)
        path = args.out / f"{name}.sv"
        path.write_text(module_text(name, title, index_bits, value_bits, values))
        print(f"wrote {path}")


if __name__ == "__main__":
    main()
