#!/usr/bin/env python3
"""Plant one fault at a time into a copy of a protocol model and require Rumur to report it."""

import argparse
import pathlib
import subprocess
import sys

import sizes

ROOT = pathlib.Path(__file__).resolve().parent

# model, name, text to replace and its replacement (or a list of such pairs), message the
# checker must print. A fault shown to be equivalent stays listed with the message None, and
# the model with it must then report no error.
FAULTS = [
    # needs two cells per source, which only pool setting 2 gives
    ("credit", "no_group_append", [
        ("    elsif group[o][c].open then\n      ListInsertAfter(",
         "    elsif false then\n      ListInsertAfter("),
        ("  FIRST_POOL: 0;", "  FIRST_POOL: 2;"),
        ("  LAST_POOL: 0;", "  LAST_POOL: 2;"),
     ], "frame leaves after a frame that had to follow it"),
    ("credit", "cell_credit_returned_twice",
     "    cell_return[s][o] := cell_return[s][o] + 1;\n  end;",
     "    cell_return[s][o] := cell_return[s][o] + 1;\n"
     "    if cell_return[s][o] < MAX_POOL then\n"
     "      cell_return[s][o] := cell_return[s][o] + 1;\n    end;\n  end;",
     "cell credit conservation"),
    ("credit", "no_empty_group_for_closed_context",
     "  if fr[x].covered then\n    ListPushMark(o, t, s);\n  end;",
     "",
     "every placeholder is answered by exactly one group or mark"),
    ("credit", "no_hold_timeout",
     "  return ctx[dg[d].owner][dg[d].context].state = HOLDING;",
     "  return false;",
     "only the empty state waits for arrivals"),
    ("credit", "context_credit_kept_on_match",
     "  elsif ctx[o][c].state = HOLDING then\n    ReturnContext(s, o);",
     "  elsif ctx[o][c].state = HOLDING then",
     "context credit conservation"),
    # owner discards for a disabled tool
    ("credit", "discarded_later_fragment_clears_group",
     "      ListPushMark(o, t, s);\n      WalkerOpen(o);\n      WalkerPush(o, x);\n",
     "      ListPushMark(o, t, s);\n      WalkerOpen(o);\n      WalkerPush(o, x);\n      CloseGroup(o, c);\n",
     "open group is not its datagram's newest group"),
    ("credit", "discarded_append_clears_group",
     "    if !enabled then\n      WalkerOpen(o);\n      WalkerPush(o, x);\n    elsif",
     "    if !enabled then\n      WalkerOpen(o);\n      WalkerPush(o, x);\n      CloseGroup(o, c);\n    elsif",
     "open group is not its datagram's newest group"),
    ("credit", "discarded_later_fragment_opens_group",
     "      ListPushMark(o, t, s);\n      WalkerOpen(o);\n      WalkerPush(o, x);\n",
     "      ListPushMark(o, t, s);\n      OpenGroup(o, c, t, s, x);\n      WalkerOpen(o);\n      WalkerPush(o, x);\n",
     "open group names a frame that has left its list"),
    ("credit", "discarded_first_fragment_keeps_group",
     "    if fr[x].covered & enabled then\n      OpenGroup(o, c, t, s, x);\n    else\n",
     "    if fr[x].covered & enabled then\n      OpenGroup(o, c, t, s, x);\n    elsif enabled then\n",
     "open group names another datagram's group"),
    ("credit", "discarded_group_without_mark",
     "      if fr[x].covered then ListPushMark(o, t, s); end;\n",
     "",
     "every placeholder is answered by exactly one group or mark"),
    # a discard grant that reserves release credit like a sent frame
    ("credit", "discard_grant_takes_credit", [
        ("  return (discard ? DISCARDS : tx_credit[t] > 0);",
         "  return tx_credit[t] > 0;"),
        ("    Drop(x);                    -- discard at the grant",
         "    tx_credit[t] := tx_credit[t] - 1;\n    Drop(x);"),
     ], "release credit conservation"),
    # owner order rules, at the size that reaches a datagram in both a free list and a group
    ("credit_order", "group_head_ignores_free_list",
     "  if free_waiting[o][fr[e.frame].context] > 0 then return false; end;\n",
     "",
     "frame leaves after a frame that had to follow it"),
    ("credit_order", "covered_on_any_tap",
     " & ctx[o][c].tool = t & ctx[o][c].first_tap = s then",
     " & ctx[o][c].tool = t then",
     "open group is not its datagram's newest group"),
    ("owner_pipeline", "fingerprint_stage_sees_old_registers",
     "    m.hits[m.step] := old_open[m.step];",
     "    m.hits[m.step] := old_open[m.step] & open_view[m.step];",
     "context opened for a key the reference holds"),
    # F qualified by the state, which an opening writes at C1, the cycle of F's first row
    ("owner_pipeline", "fingerprint_stage_reads_state",
     "    m.hits[m.step] := old_open[m.step];",
     "    m.hits[m.step] := old_open[m.step] & old_state[m.step] != FREE;",
     "context opened for a key the reference holds"),
    ("owner_pipeline", "opening_time_not_written",
     "      opening[cm.ctx] := 1 - opening[cm.ctx];\n",
     "",
     "job closed a datagram that its scan did not find due"),
    ("owner_pipeline", "opening_state_written_at_c2",
     "    if cm.opened & cm.stage = 1 then\n      state_reg[cm.ctx]",
     "    if cm.opened & cm.stage = 2 then\n      state_reg[cm.ctx]",
     "a context is open exactly when its state is not free"),
    # equivalent since the fingerprint stage takes a cycle per context row
    ("owner_pipeline", "key_rows_written_a_cycle_late",
     "    if cm.opened & cm.stage <= ROWS then\n"
     "      key_rows[cm.ctx][cm.stage - 1] := KeyRow(cm.frag.key, cm.stage - 1);",
     "    if cm.opened & cm.stage >= 2 & cm.stage <= ROWS + 1 then\n"
     "      key_rows[cm.ctx][cm.stage - 2] := KeyRow(cm.frag.key, cm.stage - 2);",
     None),
    ("owner_pipeline", "key_rows_written_two_cycles_late",
     "    if cm.opened & cm.stage <= ROWS then\n"
     "      key_rows[cm.ctx][cm.stage - 1] := KeyRow(cm.frag.key, cm.stage - 1);",
     "    if cm.opened & cm.stage >= 3 & cm.stage <= ROWS + 2 then\n"
     "      key_rows[cm.ctx][cm.stage - 3] := KeyRow(cm.frag.key, cm.stage - 3);",
     "context opened for a key the reference holds"),
    ("owner_pipeline", "no_handover_check",
     "      if state_reg[m.ctx] != FREE then cm.matched := true; cm.ctx := m.ctx; end;",
     "      cm.matched := true; cm.ctx := m.ctx;",
     "matched a key the reference does not hold"),
    ("owner_pipeline", "job_does_not_recheck",
     "    if job_data.state = FREE | opening[job_ctx] != job_opening then",
     "    if job_data.state = FREE then",
     "job closed a context opened after its scan"),
    ("owner_pipeline", "grant_without_tail_compare",
     "      if group_tail[c] = t then",
     "      if true then",
     "grant closed another datagram's group"),
    # C0 picks a free context from a view two cycles old, which needs a second register
    ("owner_pipeline", "view_two_cycles_old", [
        ("  open_view: array [Ctx] of boolean;",
         "  open_older: array [Ctx] of boolean;\n  open_view: array [Ctx] of boolean;"),
        ("    open_view[c] := false;",
         "    open_older[c] := false;\n    open_view[c] := false;"),
        ("        if !found & !open_view[d] then found := true; c := d; end;",
         "        if !found & !open_older[d] then found := true; c := d; end;"),
        ("  for d: Ctx do open_view[d] := old_open[d]; end;",
         "  for d: Ctx do open_older[d] := open_view[d]; open_view[d] := old_open[d]; end;"),
     ], "reclaim while the reference has a free context"),
]


def run(cmd, **kw):
    return subprocess.run(cmd, capture_output=True, text=True, **kw)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", default="3")
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--only", action="append", help="run this fault only (repeatable)")
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    faults = [f for f in FAULTS if not args.only or f[1] in args.only]
    unknown = set(args.only or []) - {f[1] for f in FAULTS}
    if unknown:
        print(f"unknown faults: {', '.join(sorted(unknown))}")
        return 1

    failed = 0
    equivalent = 0
    for fault in faults:
        if len(fault) == 5:
            model, name, old, new, message = fault
            edits = [(old, new)]
        else:
            model, name, edits, message = fault
        if model in sizes.SIZES:
            try:
                base, text = sizes.variant(model)
            except ValueError as error:
                print(f"fault {name}: FAIL, {error}")
                failed += 1
                continue
        else:
            base, text = model, (ROOT / f"{model}.m").read_text()
        missing = [old for old, _ in edits if text.count(old) != 1]
        if missing:
            print(f"fault {name}: FAIL, {missing[0].strip()[:60]!r} is not found once in {base}.m")
            failed += 1
            continue
        for old, new in edits:
            text = text.replace(old, new)
        source = out / f"{model}_{name}.m"
        source.write_text(text)
        binary = out / f"{model}_{name}"
        log = out / f"{model}_{name}.log"

        gen = run(["rumur", "--deadlock-detection", "stuck", "--threads", args.threads,
                   str(source), "-o", f"{binary}.c"])
        if gen.returncode != 0:
            print(f"fault {name}: FAIL, rumur: {gen.stderr.strip()[:200]}")
            failed += 1
            continue
        cc = run(["cc", "-O2", "-mcx16", "-o", str(binary), f"{binary}.c", "-lpthread"])
        if cc.returncode != 0:
            print(f"fault {name}: FAIL, cc: {cc.stderr.strip()[:200]}")
            failed += 1
            continue
        try:
            check = run([str(binary)], timeout=args.timeout)
        except subprocess.TimeoutExpired:
            print(f"fault {name}: FAIL, no result within {args.timeout} s")
            failed += 1
            continue
        log.write_text(check.stdout + check.stderr)
        if message is None:
            if check.returncode == 0 and "No error found" in check.stdout:
                print(f"fault {name}: equivalent, no error as expected")
                equivalent += 1
            else:
                print(f"fault {name}: FAIL, listed as equivalent but an error was reported")
                failed += 1
        elif check.returncode != 0 and message in check.stdout:
            states = [l.strip() for l in check.stdout.splitlines() if "states," in l]
            print(f"fault {name}: caught, {message!r} after {states[-1] if states else '?'}")
        else:
            print(f"fault {name}: FAIL, not reported as {message!r}")
            failed += 1

    print(f"planted faults: {len(faults) - failed - equivalent} caught, {equivalent} equivalent, "
          f"{failed} missed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
