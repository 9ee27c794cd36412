import argparse
import json


def main():
    parser = argparse.ArgumentParser(description="file list or run names of the bench in design.json")
    parser.add_argument("what", choices=["files", "tests", "top"])
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--model", action="append", default=[], help="a model file to list first")
    args = parser.parse_args()

    design = json.load(open(args.design))
    bench = design["bench"]
    if args.what == "files":
        lines = ["+define+FUNCTIONAL"] + args.model
        lines += [f"+incdir+{folder}" for folder in design["inc"] + bench["inc"]]
        lines += design["files"] + bench["files"]
    elif args.what == "tests":
        lines = [entry.split("=", 1)[1] for entry in bench["plusargs"]]
    else:
        lines = [bench["top"]]
    print("\n".join(lines))


if __name__ == "__main__":
    main()
