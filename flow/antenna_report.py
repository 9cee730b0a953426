"""Reads the strict antenna deck's report and fails on any marker that breaks the rule.

Usage: python3 flow/antenna_report.py REPORT.lyrdb DECK.log SUMMARY.txt

The deck (flow/check_antenna_strict.sh) counts a driver or diode only from
the metal that joins it, and writes one item per gate and rule, with the
net's ratios as values. An Ant.b item names the cumulative ratio of its
layer; one at most 220 stands, as 'signoff help closing' (ihp-sg13g2) allows
for this deck, and is listed. Every other item fails: Ant.b above 220 and
every item of Ant.a, Ant.c, Ant.d to Ant.i. The report fails when the deck's
log does not reach its last rule, when the report cannot be read, or when an
item has no ratio for its layer.
"""
import sys
import xml.etree.ElementTree as ET

STAND = 220.0
SUMS = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
}


def main(report, log, summary):
    lines = []
    failed = 0

    def out(text):
        lines.append(text)
        print(text)

    try:
        log_text = open(log).read()
    except OSError as error:
        out(f"FAIL antenna_strict: no deck log ({error})")
        return finish(lines, summary, 1)
    if "Executing rule Ant.i" not in log_text:
        out(f"FAIL antenna_strict: the deck's log {log} does not reach rule Ant.i")
        return finish(lines, summary, 1)
    try:
        root = ET.parse(report).getroot()
    except (OSError, ET.ParseError) as error:
        out(f"FAIL antenna_strict: cannot read {report} ({error})")
        return finish(lines, summary, 1)
    categories = [c.findtext("name") for c in root.iter("category")]
    if not any(name and name.startswith("Ant.b_") for name in categories):
        out(f"FAIL antenna_strict: {report} has no Ant.b category")
        return finish(lines, summary, 1)
    stands = 0
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        values = [v.text or "" for v in item.iter("value")]
        where = next((v[len("polygon: "):] for v in values if v.startswith("polygon: ")), "?")
        ratio = None
        if category.startswith("Ant.b_"):
            key = SUMS.get(category[len("Ant.b_"):])
            for value in values:
                if key and value.startswith(f"[#{key}] float: "):
                    ratio = float(value.split(": ", 1)[1])
            if ratio is None:
                out(f"FAIL antenna_strict: {category} item at {where} has no ratio for its layer")
                failed += 1
                continue
            if ratio <= STAND:
                stands += 1
                out(f"STAND {category} ratio {ratio:.1f} (at most {STAND:.0f}) gate at {where}")
                continue
        failed += 1
        text = f"ratio {ratio:.1f}" if ratio is not None else "marker"
        out(f"FAIL {category} {text} gate at {where}")
    verdict = "PASS" if not failed else "FAIL"
    out(f"{verdict} antenna_strict: {failed} items over the rule, {stands} Ant.b items at most {STAND:.0f}")
    return finish(lines, summary, 1 if failed else 0)


def finish(lines, summary, status):
    with open(summary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    if len(sys.argv) != 4:
        print(__doc__)
        sys.exit(2)
    sys.exit(main(*sys.argv[1:]))
