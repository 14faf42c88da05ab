#!/usr/bin/env python3
import argparse
import sys

# each kind: the file it breaks and the exact edits, every one of which must apply once
KINDS = {
    # the output register takes the bypass stage ahead of the word read from
    # the fifo, which then waits, so a bypassed word passes an older one
    "order": ("vsf_spill.sv", [
        ("assign word_free = !word_valid || !m_spl_tvalid || m_spl_tready;",
         "assign word_free = !word_valid || ((!m_spl_tvalid || m_spl_tready) && stage_empty);"),
        ("assign pop = !word_valid && !stage_empty && out_free;",
         "assign pop = !stage_empty && out_free;"),
        ("end else if (word_valid) begin\n      m_spl_tkeep",
         "end else if (stage_empty) begin\n      m_spl_tkeep"),
        ("m_spl_tdata <= word_valid ? {read_high, read_low}",
         "m_spl_tdata <= stage_empty ? {read_high, read_low}"),
    ]),
    # the last word of a frame leaves the bypass stage without tlast
    "tlast": ("vsf_spill.sv", [
        ("m_spl_tlast <= final_stage;", "m_spl_tlast <= 1'b0;"),
    ]),
    # a merge no longer writes the sum, count and flags
    "merge": ("vsf_bank.sv", [
        ("write_fields <= update_valid & ~(update_scrub & ~evict);",
         "write_fields <= update_valid & ~merge & ~(update_scrub & ~evict);"),
    ]),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=sorted(KINDS))
    parser.add_argument("rtl", help="release 1.5 rtl folder")
    parser.add_argument("out", help="file to write")
    args = parser.parse_args()

    name, edits = KINDS[args.kind]
    with open(f"{args.rtl}/{name}") as source:
        text = source.read()
    for old, new in edits:
        found = text.count(old)
        if found != 1:
            sys.exit(f"bad copy {args.kind}: {found} matches in {name} for: {old!r}")
        text = text.replace(old, new)
    with open(args.out, "w") as target:
        target.write(text)
    print(f"bad copy {args.kind}: {len(edits)} edits of {name} written to {args.out}")


if __name__ == "__main__":
    main()
