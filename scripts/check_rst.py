#!/usr/bin/env python3
"""reStructuredText check of the documents."""

import argparse
import io
import os
import sys

# Warnings and worse fail the check
REPORT_LEVEL = 2


def log(text):
    print(f"check_rst: {text}", flush=True)


def count(number, noun):
    return f"{number} {noun}{'' if number == 1 else 's'}"


def rst_files(paths):
    files = []
    for path in paths:
        if os.path.isdir(path):
            found = []
            for folder, _, names in os.walk(path):
                found.extend(os.path.join(folder, name) for name in names if name.endswith(".rst"))
            files.extend(sorted(found))
        else:
            files.append(path)
    return list(dict.fromkeys(files))


def messages_of(path, core, nodes):
    with open(path, encoding="utf-8") as source:
        text = source.read()

    # Keep docutils going past the first error and off stderr, and ignore any local docutils.conf
    stream = io.StringIO()
    settings = {"report_level": REPORT_LEVEL, "halt_level": 5, "warning_stream": stream, "_disable_config": True}
    doctree = core.publish_doctree(text, source_path=path, settings_overrides=settings)

    # Messages of the transforms wait outside the tree until a writer places them
    found = list(getattr(doctree, "findall", doctree.traverse)(nodes.system_message))
    found += [node for node in doctree.transform_messages if node.parent is None]

    messages = []
    for node in sorted(found, key=lambda node: node.get("line") or 0):
        if node["level"] < REPORT_LEVEL:
            continue
        summary = node.children[0].astext() if node.children else ""
        place = f"{path}:{node['line']}" if node.get("line") else path
        messages.append(f"{place}: ({node['type']}/{node['level']}) {' '.join(summary.split())}")

    # A message that docutils reported but left out of the tree still fails the file
    if not messages and stream.getvalue().strip():
        messages.append(stream.getvalue().strip().splitlines()[0])
    return messages


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("paths", nargs="+", help=".rst files, or folders to search for them")
    args = parser.parse_args()

    try:
        import docutils
        import docutils.core
        import docutils.nodes
    except ImportError as error:
        log(f"cannot import docutils ({error})")
        return 2

    files = rst_files(args.paths)
    if not files:
        log(f"no .rst files in {' '.join(args.paths)}")
        return 2
    log(f"docutils {docutils.__version__}, {count(len(files), 'file')}")

    # Check each file
    failed = 0
    unreadable = 0
    for path in files:
        try:
            messages = messages_of(path, docutils.core, docutils.nodes)
        except (OSError, UnicodeDecodeError) as error:
            log(f"{path}: cannot be read ({error})")
            unreadable += 1
            continue
        except Exception as error:
            log(f"{path}: docutils stopped ({type(error).__name__}: {error})")
            unreadable += 1
            continue
        if messages:
            failed += 1
            log(f"{path}: {count(len(messages), 'message')}")
            for message in messages:
                print(f"  {message}", flush=True)
        else:
            log(f"{path}: ok")

    closing = f"{count(len(files), 'file')}, {failed} with messages"
    if unreadable:
        log(f"{closing}, {unreadable} not checked")
        return 2
    log(closing)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
