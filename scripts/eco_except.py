#!/usr/bin/env python3
# ============================================================================
# eco_except.py : removed cells of the ECO in its sign-off configuration
# ============================================================================

import argparse
import re
import sys

BEGIN = "# Removed cells, written by scripts/eco_except.py from the ECO's list"
END = "# End of removed cells"


def removed_names(path):
    """Cells that the ECO removed, named as the frozen check prints them."""
    names = []
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            if not line.strip() or line.startswith("#"):
                continue
            name = line.split()[0]
            names.append(name.replace("\\", "").replace("/", "."))
    if not names:
        raise ValueError(f"{path}: no removed cell")
    return sorted(names)


def block(names):
    lines = [BEGIN, "except = ["]
    lines += [f'  "{name}",' for name in names]
    lines += ["]", END]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="removed cells of the ECO in its sign-off configuration")
    parser.add_argument("--removed", required=True, help="list of removed cells from the ECO stage")
    parser.add_argument("--config", required=True, help="sign-off configuration of the ECO")
    parser.add_argument("--check", action="store_true", help="compare and change nothing")
    args = parser.parse_args()

    try:
        names = removed_names(args.removed)
        with open(args.config, encoding="utf-8") as handle:
            text = handle.read()
        pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END), re.S)
        if len(pattern.findall(text)) != 1:
            raise ValueError(f"{args.config}: no single block of removed cells between its markers")
        updated = pattern.sub(lambda match: block(names), text)
    except (OSError, ValueError) as error:
        print(f"eco_except: {error}", file=sys.stderr)
        sys.exit(1)

    if updated == text:
        print(f"eco_except: {args.config} lists the {len(names)} removed cells")
        return
    if args.check:
        print(f"eco_except: {args.config} does not list the {len(names)} cells that the ECO removed; "
              f"run without --check to write them", file=sys.stderr)
        sys.exit(1)
    with open(args.config, "w", encoding="utf-8") as handle:
        handle.write(updated)
    print(f"eco_except: {args.config} now lists the {len(names)} removed cells")


if __name__ == "__main__":
    main()
