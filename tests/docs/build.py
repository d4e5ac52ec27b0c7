#!/usr/bin/env python3
# ============================================================================
# build.py: documents and run records built with docutils
# ============================================================================

import argparse
import io
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
FOLDERS = ("doc", "runs")
BROKEN = ROOT / "tests" / "cases" / "docs_broken_table.rst"
MESSAGE = re.compile(r"^(.*?):(\d*):? ?\((DEBUG|INFO|WARNING|ERROR|SEVERE)/(\d)\) (.*)$")


def build(source, target):
    """Messages of warning level and above, and the whole report text."""
    from docutils.core import publish_file
    from docutils.writers import get_writer_class

    stream = io.StringIO()
    settings = {
        "report_level": 2,
        "halt_level": 5,
        "warning_stream": stream,
        "traceback": True,
        "_disable_config": True,
        "input_encoding": "utf-8",
        "output_encoding": "utf-8",
    }
    target.parent.mkdir(parents=True, exist_ok=True)
    publish_file(source_path=str(source), destination_path=str(target),
                 writer=get_writer_class("html")(), settings_overrides=settings)
    return [line for line in stream.getvalue().splitlines() if MESSAGE.match(line)], stream.getvalue()


def main():
    parser = argparse.ArgumentParser(description="Builds doc/ and runs/ with docutils, failing on any warning")
    parser.add_argument("--work", default="build/ci/docs", help="output folder, relative to the project root")
    parser.add_argument("--self-test", action="store_true", help="the broken table case must be rejected")
    parser.add_argument("files", nargs="*", help="documents to build in place of doc/ and runs/")
    arguments = parser.parse_args()
    work = ROOT / arguments.work

    try:
        import docutils
    except ImportError:
        print("DOCS FAIL docutils is not installed for " + sys.executable)
        return 1
    print(f"docutils {docutils.__version__}, {sys.executable}")

    # Broken table must be rejected
    if arguments.self_test:
        if not BROKEN.is_file():
            print(f"DOCS SELF-TEST FAIL {BROKEN.relative_to(ROOT)} not found")
            return 1
        try:
            messages, text = build(BROKEN, work / "self-test" / (BROKEN.stem + ".html"))
        except Exception as error:
            print(f"DOCS SELF-TEST FAIL crash on {BROKEN.relative_to(ROOT)}: {error!r}")
            return 1
        print(text, end="")
        if not any("Malformed table" in line for line in messages):
            print(f"DOCS SELF-TEST FAIL {BROKEN.relative_to(ROOT)} was accepted")
            return 1
        print(f"DOCS SELF-TEST PASS {BROKEN.relative_to(ROOT)} rejected with {len(messages)} messages")
        return 0

    # Every document of doc/ and runs/
    if arguments.files:
        sources = [pathlib.Path(name).resolve() for name in arguments.files]
    else:
        sources = sorted(path for folder in FOLDERS for path in (ROOT / folder).rglob("*.rst"))
    if not sources:
        print("DOCS FAIL no .rst files under " + ", ".join(FOLDERS))
        return 1
    failed = []
    for source in sources:
        name = source.relative_to(ROOT) if source.is_relative_to(ROOT) else pathlib.Path(source.name)
        if not source.is_file():
            print(f"FAIL {source}: not found")
            failed.append(name)
            continue
        try:
            messages, text = build(source, work / name.with_suffix(".html"))
        except Exception as error:
            print(f"FAIL {name}: crash {error!r}")
            failed.append(name)
            continue
        if text:
            print(f"FAIL {name}: {len(messages)} messages")
            print(text, end="")
            failed.append(name)
        else:
            print(f"PASS {name}")

    print(f"DOCS {len(sources) - len(failed)} passed, {len(failed)} failed, output in {arguments.work}")
    if failed:
        return 1
    print("DOCS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
