#!/usr/bin/env python3
# Repository paths named in the documents
#
# A name is taken from a document in three ways: inside backquotes, as the
# target of a link or image, or as a bare word whose first folder is a
# top-level entry of the repository. Each is then matched by one rule:
#   exists       the path is in the checkout
#   build        under build/, which make writes: its first folder below
#                build/ must be one that the Makefile or a make include
#                writes, with grade_$(GRADE) taken for each grade in GRADES
#   placeholder  a capitalized word (MODE, TARGET) or a * stands for part of
#                the name: MODE must give func, shift and capture, any other
#                must match at least one path
#   outside      an absolute path, a URL or a $VARIABLE path, not checked
# Links resolve against the document's folder, other names against the
# repository root. A name that looks like a path and matches no rule fails.

import glob
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MODES = ("func", "shift", "capture")
FILE_SUFFIX = re.compile(r"\.[A-Za-z][A-Za-z0-9_]{0,7}$")
PLACEHOLDER = re.compile(r"(?<![A-Za-z0-9])[A-Z][A-Z]+(?![A-Za-z0-9])|\*")
STRIP = "\"'.,;:()[]<>!?"


def top_entries():
    return {name for name in os.listdir(ROOT) if not name.startswith(".") or name == ".ci"}


def build_folders():
    folders = set()
    grades = []
    texts = []
    for name in ["Makefile"] + sorted(glob.glob(os.path.join(ROOT, "tools", "*.mk"))):
        with open(os.path.join(ROOT, name)) as handle:
            texts.append(handle.read())
    text = "\n".join(texts)
    match = re.search(r"^GRADES\s*:?=\s*(.+)$", text, re.M)
    if match is None:
        sys.exit("doc_paths: no GRADES list in the Makefile")
    grades = match.group(1).split()
    # Releases mended on their layouts build in grade folders too
    match = re.search(r"^FIX_GRADES\s*:?=\s*(.+)$", text, re.M)
    if match is not None:
        grades += match.group(1).split()
    for found in re.finditer(r"(?:\$\((?:BASE_)?BUILD\)|(?<![\w/])build)/([A-Za-z0-9_]+(?:\$\(GRADE\))?)", text):
        folder = found.group(1)
        if folder.endswith("$(GRADE)"):
            folders.update(folder.replace("$(GRADE)", grade) for grade in grades)
        else:
            folders.add(folder)
    for found in re.finditer(r"\$\(BUILD\)/(\w*)_\$\(grade\)|grade_\$\(grade\)", text):
        folders.update("grade_" + grade for grade in grades)
    folders.update("grade_" + grade for grade in grades)
    return folders


def candidates(path, text):
    markdown = path.endswith(".md")

    # Drop fenced code blocks
    if markdown:
        text = re.sub(r"^```.*?^```", "", text, flags=re.M | re.S)

    names = []
    if markdown:
        for found in re.finditer(r"!?\[[^\]]*\]\(([^)\s]+)[^)]*\)", text):
            names.append(("link", found.group(1)))
        text = re.sub(r"!?\[[^\]]*\]\([^)]*\)", " ", text)
        for found in re.finditer(r"`([^`]+)`", text):
            names.append(("quoted", found.group(1)))
        text = re.sub(r"`[^`]+`", " ", text)
    else:
        for found in re.finditer(r"^\.\.\s+(?:image|figure|include|literalinclude)::\s+(\S+)", text, re.M):
            names.append(("link", found.group(1)))
        text = re.sub(r"^\.\.\s+(?:image|figure|include|literalinclude)::.*$", " ", text, flags=re.M)
        for found in re.finditer(r"`[^`<]*<([^>`]+)>`__?", text):
            names.append(("link", found.group(1)))
        text = re.sub(r"`[^`<]*<[^>`]+>`__?", " ", text)
        for found in re.finditer(r"``(.+?)``", text, re.S):
            names.append(("quoted", found.group(1)))
        text = re.sub(r"``.+?``", " ", text, flags=re.S)
        for found in re.finditer(r"(?<![`\w])`([^`]+)`(?![`_])", text):
            names.append(("quoted", found.group(1)))
        text = re.sub(r"(?<![`\w])`[^`]+`(?![`_])", " ", text)

    for word in text.split():
        names.append(("bare", word))
    return names


def looks_like_path(word, entries, bare):
    first = word.split("/")[0]
    if bare:
        return "/" in word and (first in entries or first == "build")
    if word in entries:
        return True
    if "/" not in word:
        return False
    if first in entries or first == "build":
        return True
    return word.endswith("/") or FILE_SUFFIX.search(word) is not None


def judge(word, base, entries, folders):
    if word.startswith(("/", "$", "~")) or re.match(r"^[a-z]+://", word):
        return "outside", None
    path = os.path.normpath(os.path.join(base, word))
    relative = os.path.relpath(path, ROOT)
    if relative.startswith(".."):
        return None, "leaves the repository"
    parts = relative.split(os.sep)
    if parts[0] == "build":
        if len(parts) == 1 or parts[1] in folders:
            return "build", None
        return None, "make writes no folder build/%s" % parts[1]
    if os.path.exists(path):
        return "exists", None
    if PLACEHOLDER.search(relative):
        if re.search(r"(?<![A-Za-z0-9])MODE(?![A-Za-z0-9])", relative):
            pattern = relative
            missing = []
            for mode in MODES:
                expanded = re.sub(r"(?<![A-Za-z0-9])MODE(?![A-Za-z0-9])", mode, pattern)
                expanded = PLACEHOLDER.sub("*", expanded)
                if not glob.glob(os.path.join(ROOT, expanded)):
                    missing.append(mode)
            if missing:
                return None, "no file for MODE " + " ".join(missing)
            return "placeholder", None
        if glob.glob(os.path.join(ROOT, PLACEHOLDER.sub("*", relative))):
            return "placeholder", None
        return None, "its pattern matches nothing"
    if not parts[0] in entries:
        return None, "no top-level entry %s" % parts[0]
    return None, "does not exist"


def main(documents):
    if not documents:
        sys.exit("usage: doc_paths.py DOCUMENT...")
    entries = top_entries()
    folders = build_folders()
    counts = {"exists": 0, "build": 0, "placeholder": 0, "outside": 0}
    failures = 0
    absent = 0
    for document in documents:
        if not os.path.isfile(document):
            print("doc_paths: %s: no such document" % document)
            absent += 1
            continue
        with open(document, encoding="utf-8") as handle:
            text = handle.read()
        checked = 0
        missing = 0
        for kind, raw in candidates(document, text):
            link = kind == "link"
            for word in raw.split() if kind == "quoted" else [raw]:
                word = word.strip(STRIP)
                word = word.split("#")[0] if link else word
                if not word or (not link and not looks_like_path(word, entries, kind == "bare")):
                    continue
                base = os.path.dirname(os.path.abspath(document)) if link else ROOT
                rule, reason = judge(word, base, entries, folders)
                checked += 1
                if rule is None:
                    print("doc_paths: %s: %s %s: %s" % (document, kind, word, reason))
                    missing += 1
                else:
                    counts[rule] += 1
        print("doc_paths: %s: %d names, %d missing" % (document, checked, missing))
        failures += missing

    print("doc_paths: matched %d that exist, %d under build/, %d by placeholder, %d outside the repository"
          % (counts["exists"], counts["build"], counts["placeholder"], counts["outside"]))
    if failures or absent:
        print("DOC PATHS FAIL: %d of the names match no rule, %d documents are missing" % (failures, absent))
        return 1
    print("DOC PATHS PASS: %d names in %d documents" % (sum(counts.values()), len(documents)))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
