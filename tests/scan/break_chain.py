#!/usr/bin/env python3
import re
import sys

INSTANCE = re.compile(r"^ (\S+) (\\\S+ |\S+) \((.*?)\);$", re.M | re.S)


def connection(body, pin):
    match = re.search(r"\." + pin + r"\(([^()]*)\)", body)
    return match.group(1) if match else None


def main():
    case, source, target = sys.argv[1:4]
    with open(source) as handle:
        text = handle.read()
    instances = [(match, match.group(1), match.group(3)) for match in INSTANCE.finditer(text)]
    flops = [(match, body) for match, master, body in instances if master.startswith("SDFH")]
    by_input = {connection(body, "SI"): (match, body) for match, body in flops}

    # Flop in the middle of a chain: its output feeds the scan input of the next.
    middle = None
    for match, body in flops[len(flops) // 2:]:
        if connection(body, "QN") in by_input:
            middle = (match, body)
            break
    if middle is None:
        sys.exit("break_chain: no flop feeds another flop's scan input")
    match, body = middle

    if case == "si_tied":
        start, end = match.span(3)
        edited = body.replace(".SI(" + connection(body, "SI") + ")", ".SI(1'b0)")
    elif case == "stage_skipped":
        following, following_body = by_input[connection(body, "QN")]
        start, end = following.span(3)
        edited = following_body.replace(".SI(" + connection(body, "QN") + ")", ".SI(" + connection(body, "SI") + ")")
    elif case == "scan_enable_cut":
        buffers = [(found, inner) for found, master, inner in instances if found.group(2).startswith("scan_en_buf_0_")]
        if not buffers:
            sys.exit("break_chain: no scan_en tree buffer")
        found, inner = buffers[len(buffers) // 2]
        start, end = found.span(3)
        edited = inner.replace(".A(" + connection(inner, "A") + ")", ".A(1'b0)")
    else:
        sys.exit(f"break_chain: unknown case {case}")

    if edited == text[start:end]:
        sys.exit(f"break_chain: {case} changed nothing")
    with open(target, "w") as handle:
        handle.write(text[:start] + edited + text[end:])
    print(f"break_chain: {case} at {text[match.start(2):match.end(2)].strip() if case != 'scan_enable_cut' else found.group(2)}")


if __name__ == "__main__":
    main()
