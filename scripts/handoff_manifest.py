# ==========================================================================
# handoff_manifest.py: checksums and commit of the hand-off views
# ==========================================================================

import argparse
import datetime
import hashlib
import pathlib
import subprocess
import sys

LEVELS = ("tile", "fabric")

NOTES = (
    "The kit's extraction rules have one model, so the SPEF files of the three corners",
    "hold the same extraction, the one that the flow wrote after routing.",
    "The SDC files are the committed constraints of function and shift mode, written out",
    "resolved on the routed block.",
)


def fail(message):
    sys.exit(f"handoff_manifest: {message}")


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode:
        fail(f"git {' '.join(words)} failed: {result.stderr.strip()}")
    return result.stdout


def checksum(path):
    digest = hashlib.sha256()
    with path.open("rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Write the MANIFEST of a hand-off folder.")
    parser.add_argument("folder", help="hand-off folder, with one folder for each level")
    parser.add_argument("--release", required=True, help="release of the views, such as 1.1")
    arguments = parser.parse_args()
    folder = pathlib.Path(arguments.folder)

    # Views of each level
    files = []
    for level in LEVELS:
        found = sorted(path for path in (folder / level).glob("*") if path.is_file())
        if not found:
            fail(f"{folder / level} holds no views")
        empty = [path.name for path in found if path.stat().st_size == 0]
        if empty:
            fail(f"{folder / level}: empty files {' '.join(empty)}")
        files += found

    # Commit of the work tree
    commit = git("rev-parse", "HEAD").strip()
    changes = git("status", "--porcelain").strip()
    state = " with changes in the work tree" if changes else ""

    time = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%dT%H:%MZ")
    lines = [
        f"# Hand-off views of Aizpute-eFPGA release {arguments.release}",
        f"# commit  {commit}{state}",
        f"# written {time}",
        "#",
        *(f"# {note}" for note in NOTES),
        "",
        f"{'sha256':<64}  {'bytes':>10}  file",
    ]
    for path in files:
        lines.append(f"{checksum(path)}  {path.stat().st_size:>10}  {path.relative_to(folder)}")

    (folder / "MANIFEST").write_text("\n".join(lines) + "\n")
    print(f"handoff_manifest: {len(files)} files, commit {commit[:12]}{state}")


if __name__ == "__main__":
    main()
