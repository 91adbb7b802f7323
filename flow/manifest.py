import argparse
import hashlib
import os
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Write the manifest of a hand-off folder.")
    parser.add_argument("folder")
    parser.add_argument("files", nargs="+", help="names the folder must hold, and nothing else")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    names = sorted(set(args.files))
    present = sorted(name for name in os.listdir(args.folder) if name != os.path.basename(args.output))
    missing = [name for name in names if name not in present]
    stray = [name for name in present if name not in names]
    for name in missing:
        print(f"manifest: {args.folder} lacks {name}", file=sys.stderr)
    for name in stray:
        print(f"manifest: {args.folder} holds {name}, which is no part of the hand-off", file=sys.stderr)
    if missing or stray:
        return 1

    with open(args.output + ".part", "w") as out:
        out.write("file\tbytes\tsha256\n")
        for name in names:
            path = os.path.join(args.folder, name)
            out.write(f"{name}\t{os.path.getsize(path)}\t{sha256(path)}\n")
    os.replace(args.output + ".part", args.output)
    print(f"manifest: {len(names)} files in {args.folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
