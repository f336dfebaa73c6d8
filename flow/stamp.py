"""Input stamps of the flow stages"""

import argparse
import hashlib
import pathlib
import sys


def listed_files(list_path):
    """Return the source files named in a file list, in order."""
    files = []
    for line in pathlib.Path(list_path).read_text().splitlines():
        line = line.split("//")[0].split("#")[0]
        for word in line.split():
            if not word.startswith(("+", "-")):
                files.append(word)
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp", help="stamp file to write")
    parser.add_argument("inputs", nargs="*", help="input files")
    parser.add_argument("--list", action="append", default=[], help="file list whose sources are inputs too")
    parser.add_argument("--text", action="append", default=[], help="command line or setting that is an input")
    args = parser.parse_intermixed_args()

    inputs = list(args.inputs)
    for list_path in args.list:
        inputs.extend(listed_files(list_path))

    digest = hashlib.sha256()
    for text in args.text:
        digest.update(b"text\0" + text.encode() + b"\0")
    for name in inputs:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stamp: {name} is missing")
        digest.update(b"file\0" + name.encode() + b"\0")
        digest.update(hashlib.sha256(path.read_bytes()).digest())

    # Rewrite the stamp only when the hash changes, so that make redoes a stage after a change of
    # content and never after a mere touch
    stamp = pathlib.Path(args.stamp)
    line = f"{digest.hexdigest()}  {len(inputs)} files\n"
    if stamp.is_file() and stamp.read_text() == line:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(line)
    print(f"stamp: {stamp} changed")


if __name__ == "__main__":
    main()
