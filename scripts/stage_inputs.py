"""Compares what every stage of the earlier releases receives with runs/stage_inputs.txt: its
command line, the settings that its scripts read and the digests of the files that it reads, all
taken from a dry run (make -n -B -p) of each release's make. Nothing is built.

python3 scripts/stage_inputs.py [--root DIR] [--build DIR] [--inputs FILE] [--update]
"""
import argparse
import hashlib
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

# RELEASES
# Each release is one dry run: its make target, whether that target hands over to a sub-make
# (the grade's), the build folder of the make that runs the stages, the folders under it that
# hold the release's own stages, and the files that the run must take as they are. Release 2.1
# reads release 2.0's slice GDS, which only the grade's make has a rule for.
RELEASES = [
    ("1.0", "stage-guard-levels", False, "build", ("synth", "slice", "top"), ()),
    ("1.1", "stage-guard-eco1", False, "build", ("eco1",), ()),
    ("2.0", "grade-stage-guard-levels", True, "build/g1000", ("synth", "slice", "top"), ()),
    ("2.1", "stage-guard-eco2", False, "build", ("eco2",), ("build/g1000/slice/qu_slice.gds",)),
]

# The ECO copies of the RTL are the only build files whose content is read here. Every other
# build file is an output of a guarded stage.
PATCHED_SOURCES = ("build/eco1/src/", "build/eco2/src/")

# The dry runs see only these variables of the caller's environment, so that a stray setting in
# a shell cannot reach the recorded settings.
PASSED_ENVIRONMENT = ("PATH", "HOME", "FLOW_HOME", "PDK_ROOT", "PDK", "LANG", "LC_ALL", "TMPDIR")
MAKE_OWN_ENVIRONMENT = ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKE_TERMOUT", "MAKE_TERMERR", "PWD", "OLDPWD",
                        "SHLVL", "_")

# The tool variables are written back as their names, and only digests of their values are kept.
TOOL_VARIABLES = ("PNR_RUN", "SYNTH_RUN", "LEC_RUN", "SYNTH_SDC_FAULT", "PNR", "SYNTH", "LEC")

TRACE = re.compile(r"^[^\s:]+:\d+: update target '(.+)' due to: ")
STAMP = re.compile(r"^\{ echo '([^']*)'; echo '([^']*)';\s*(?:echo '([^']*)';\s*)?sha256sum (.*?)\s*"
                   r"\| cut -d ' ' -f 1; \} \| sha256sum > (\S+)\.new$")
ASSIGNMENT = re.compile(r"^([A-Za-z_][A-Za-z0-9_]*)=(.*)$", re.S)
ENV_READ = re.compile(r"env\(([A-Za-z_][A-Za-z0-9_]*)\)")
ENV_SET = re.compile(r"\bset\s+(?:::)?env\(([A-Za-z_][A-Za-z0-9_]*)\)")
SOURCE = re.compile(r"(?:^|[;{\[])\s*source\s+([^\s;\]}]+)", re.M)
ENV_REFERENCE = re.compile(r"^\$(?:::)?env\(([A-Za-z_][A-Za-z0-9_]*)\)$")
LITERAL = re.compile(r"(?<![\w/$.-])([A-Za-z0-9_]+/[A-Za-z0-9_./-]*[A-Za-z0-9_-])")
COMMENT = re.compile(r"^\s*#.*$", re.M)
SCANNED = (".tcl", ".sdc")


class GuardError(Exception):
    pass


# DRY RUN
def dry_run(root, arguments, environment, database=True):
    command = ["make", "--no-print-directory", "-n", "-B", "--trace", *arguments]
    try:
        result = subprocess.run(command, cwd=root, env=environment, capture_output=True, text=True,
                                timeout=90)
    except subprocess.TimeoutExpired:
        raise GuardError(f"make {' '.join(arguments)}: no answer in 90 s")
    if result.returncode != 0:
        tail = "\n".join(result.stderr.splitlines()[-5:])
        raise GuardError(f"make {' '.join(arguments)} failed ({result.returncode}):\n{tail}")
    return parse_run(result.stdout, database)


def parse_run(text, database):
    run = {"recipes": {}, "order": [], "prerequisites": {}, "variables": {}, "environment": {}}
    target = None
    section = "trace"
    physical = []
    for line in text.splitlines():
        if line.startswith("stage guard variable: "):
            name, _, value = line[len("stage guard variable: "):].partition("=")
            run["variables"][name] = value
            continue
        if line.startswith("stage guard environment: "):
            name, _, value = line[len("stage guard environment: "):].partition("=")
            run["environment"][name] = value
            continue
        if line.startswith("# Make data base"):
            section = "database"
            continue
        if section == "trace":
            match = TRACE.match(line)
            if match:
                target = match.group(1)
                if target not in run["recipes"]:
                    run["recipes"][target] = []
                    run["order"].append(target)
                physical = []
                continue
            if target is None or line.startswith("# "):
                continue
            physical.append(line)
            if line.endswith("\\"):
                continue
            run["recipes"][target].append(" ".join(part.rstrip("\\").strip() for part in physical))
            physical = []
        elif section == "database":
            if line == "# Files":
                section = "files"
        elif section == "files":
            if line.startswith("# files hash-table stats"):
                section = "done"
                continue
            if not line or line[0] in "#\t":
                continue
            header, separator, rest = line.partition(":")
            if not separator or "=" in rest:
                continue
            words = [word for word in rest.lstrip(":").split() if word != "|"]
            run["prerequisites"].setdefault(header.strip(), []).extend(words)
    if database and section != "done":
        raise GuardError("the dry run printed no complete list of files")
    return run


# HELPERS
def digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


def assignments(line):
    try:
        words = shlex.split(line)
    except ValueError as error:
        raise GuardError(f"recipe line not understood ({error}): {line}")
    settings = {}
    for word in words:
        match = ASSIGNMENT.match(word)
        if not match:
            break
        settings[match.group(1)] = match.group(2)
    return settings, words


def tool_names(text, variables):
    for name in sorted(TOOL_VARIABLES, key=lambda name: -len(variables.get(name, ""))):
        value = variables.get(name, "")
        if value:
            text = text.replace(value, f"$({name})")
    return text


# FILES
class Files:
    def __init__(self, root, build):
        self.root = root
        self.build = build
        self.cache = {}

    def local(self, path):
        if path.startswith("build/"):
            return self.build / path[len("build/"):]
        return self.root / path

    def is_source(self, path):
        if path.startswith("/") or "$" in path or "=" in path:
            return False
        if path.startswith("build/"):
            return path.startswith(PATCHED_SOURCES) and self.local(path).is_file()
        return (self.root / path).is_file()

    def value(self, path, required=True):
        if path in self.cache:
            return self.cache[path]
        if path.startswith("/"):
            value = "outside the repository, not read here"
        elif path.startswith("build/") and not path.startswith(PATCHED_SOURCES):
            value = "built"
        elif self.local(path).is_file():
            value = digest(self.local(path))
        elif required:
            hint = " (make eco1-src eco2-src first)" if path.startswith("build/") else ""
            raise GuardError(f"{path}: missing{hint}")
        else:
            value = "absent"
        self.cache[path] = value
        return value

    def code(self, path):
        return COMMENT.sub("", self.local(path).read_text(errors="replace"))

    def named(self, literal):
        # A path that ends in an underscore is completed in the script (a corner's library, say),
        # so every repository file that it begins counts.
        if self.is_source(literal):
            return [literal]
        folder = (self.root / literal).parent
        if not literal.endswith("_") or not folder.is_dir() or literal.startswith("build/"):
            return []
        return sorted(str(path.relative_to(self.root)) for path in folder.glob(Path(literal).name + "*")
                      if path.is_file())


# STAGES
def recipe(run, target):
    return [line for line in run["recipes"][target]
            if line.strip() and not re.fullmatch(r"mkdir -p \S+", line)]


def stamp_of(run, stamp):
    lines = [line for line in run["recipes"].get(stamp, []) if line.startswith("{ echo")]
    match = STAMP.match(lines[0]) if len(lines) == 1 else None
    if not match:
        raise GuardError(f"{stamp}: stamp recipe not understood")
    command, versions, settings, files, _ = match.groups()
    return {"command": command, "versions": versions, "settings": settings, "files": files.split()}


def stage_items(run, target, stamps_folder, release_environment, files):
    lines = recipe(run, target)
    if target not in run["prerequisites"]:
        raise GuardError(f"{target}: not in the dry run's list of files")
    prerequisites = run["prerequisites"][target]
    stamps = [stamp_of(run, word) for word in prerequisites if word.startswith(stamps_folder + "/")]
    variables = run["variables"]

    items = {}
    environment = dict(release_environment)
    read = []
    for number, line in enumerate(lines, 1):
        items["command" if number == 1 else f"command {number}"] = tool_names(line, variables)
        settings, words = assignments(line)
        environment.update(settings)
        read.extend(word for word in words if files.is_source(word))
    for stamp in stamps:
        items["stamp command"] = tool_names(stamp["command"], variables)
        if stamp["settings"]:
            items["stamp settings"] = stamp["settings"]

    # Files named by the stamp and the rule come first, then those on the command line, then
    # those that the scripts source or that a setting names, until none is new.
    tracked = [path for stamp in stamps for path in stamp["files"]]
    tracked += [word for word in prerequisites if "/" in word and not word.startswith(stamps_folder + "/")]
    order = list(dict.fromkeys(tracked + read))
    names_read = set()
    names_set = set()
    index = 0
    while index < len(order):
        path = order[index]
        index += 1
        if not path.endswith(SCANNED) or not files.is_source(path):
            continue
        code = files.code(path)
        names_read.update(ENV_READ.findall(code))
        names_set.update(ENV_SET.findall(code))
        for sourced in SOURCE.findall(code):
            reference = ENV_REFERENCE.match(sourced)
            if reference:
                sourced = environment.get(reference.group(1), "")
            if sourced and "$" not in sourced and "[" not in sourced and sourced not in order:
                order.append(sourced)
        for literal in LITERAL.findall(code):
            order.extend(named for named in files.named(literal) if named not in order)
        for name in sorted(names_read):
            value = environment.get(name, "")
            if value and files.is_source(value) and value not in order:
                order.append(value)

    for name in sorted(names_read):
        if name in environment:
            items[f"setting {name}"] = tool_names(environment[name], variables) or "<empty>"
        elif name not in names_set:
            items[f"setting {name}"] = "unset"
    for path in order:
        value = files.value(path, required=path in tracked or path in read)
        if path not in tracked and not path.startswith(("/", "build/")) and value != "absent":
            value += " (untracked by make)"
        items[f"file {path}"] = value
    return items


# RELEASES
def release_items(release, target, submake, build, folders, assumed, root, files, environment):
    kept = [argument for path in assumed for argument in ("-o", path)]
    if submake:
        run = dry_run(root, [target], environment, database=False)
        lines = run["recipes"].get(target, [])
        words = shlex.split(lines[-1]) if lines else []
        if not words or Path(words[0]).name != "make" or words[-1] != target.split("-", 1)[1]:
            raise GuardError(f"{target}: no sub-make in its recipe")
        run = dry_run(root, ["-p", *kept, *words[1:]], environment)
    else:
        run = dry_run(root, ["-p", *kept, target], environment)

    missing = [name for name in (*TOOL_VARIABLES, "TOOL_VERSIONS") if name not in run["variables"]]
    if missing or not run["environment"]:
        raise GuardError(f"release {release}: the dry run showed no environment or tool variables")

    items = {}
    release_environment = {name: value for name, value in run["environment"].items()
                           if name not in MAKE_OWN_ENVIRONMENT}
    items[("make", "tool versions")] = hashlib.sha256(run["variables"]["TOOL_VERSIONS"].encode()).hexdigest()
    for name in TOOL_VARIABLES:
        items[("make", f"variable {name}")] = hashlib.sha256(run["variables"][name].encode()).hexdigest()
    for name in sorted(release_environment):
        if name not in environment:
            value = tool_names(release_environment[name], run["variables"])
            items[("make", f"environment {name}")] = value or "<empty>"

    stages = 0
    for path in run["order"]:
        if not any(path.startswith(f"{build}/{folder}/") and not path.startswith(f"{build}/{folder}/src/")
                   for folder in folders):
            continue
        if not recipe(run, path):
            continue
        stage = path[len(build) + 1:]
        for item, value in stage_items(run, path, f"{build}/stamps", release_environment, files).items():
            items[(stage, item)] = value
        stages += 1
    if not stages:
        raise GuardError(f"release {release}: the dry run shows no stage")
    return items, stages


# COMMITTED VALUES
HEADER = """\
# Written by scripts/stage_inputs.py from a dry run of each release's make (make stage-guard UPDATE=1).
# Rewrite it only after the releases' routed DEFs were rebuilt equal to runs/release.sha256.
# A line holds the release, the stage (its output under the release's build folder), the item and
# its value. Files carry their SHA-256, and the tool commands stand as their make variables.
"""


def read_inputs(path):
    if not path.is_file():
        raise GuardError(f"{path}: missing")
    committed = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        release, _, rest = line.partition(" ")
        stage, _, rest = rest.partition(" ")
        item, separator, value = rest.partition(": ")
        if not separator or not release or not stage or not item:
            raise GuardError(f"{path}:{number}: line not understood")
        committed[(release, stage, item)] = value
    if not committed:
        raise GuardError(f"{path}: no values")
    return committed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".", help="sources whose releases are dry-run")
    parser.add_argument("--build", help="build folder holding the ECO copies of the RTL")
    parser.add_argument("--inputs", default="runs/stage_inputs.txt")
    parser.add_argument("--update", action="store_true", help="rewrite the committed values")
    arguments = parser.parse_args()

    root = Path(arguments.root).resolve()
    files = Files(root, Path(arguments.build).resolve() if arguments.build else root / "build")
    environment = {name: os.environ[name] for name in PASSED_ENVIRONMENT if name in os.environ}
    inputs = Path(arguments.inputs)

    current = {}
    counts = []
    try:
        for release, target, submake, build, folders, assumed in RELEASES:
            items, stages = release_items(release, target, submake, build, folders, assumed, root, files,
                                          environment)
            current.update({(release, *key): value for key, value in items.items()})
            counts.append(f"{release} {stages}")
        committed = None if arguments.update else read_inputs(inputs)
    except GuardError as error:
        sys.exit(f"stage guard: cannot run: {error}")
    stage_count = len({key[:2] for key in current if key[1] != "make"})

    if arguments.update:
        with open(inputs, "w") as out:
            out.write(HEADER)
            out.writelines(f"{release} {stage} {item}: {value}\n"
                           for (release, stage, item), value in current.items())
        print(f"stage guard: wrote {len(current)} items of {stage_count} stages ({', '.join(counts)}) "
              f"to {inputs}")
        return

    differing = []
    for key in list(current) + [key for key in committed if key not in current]:
        before, after = committed.get(key), current.get(key)
        if before == after:
            continue
        differing.append(key)
        print(f"stage guard: FAIL {' '.join(key)}")
        print(f"    {inputs}: {before if before is not None else '(no such item)'}")
        print(f"    now: {after if after is not None else '(no such item)'}")
    if differing:
        stages = {key[:2] for key in differing}
        releases = sorted({release for release, _ in stages})
        per_release = ", ".join(f"{release} {sum(1 for key in stages if key[0] == release)}"
                                for release in releases)
        print(f"stage guard: {len(differing)} items differ, in {len(stages)} stages ({per_release})")
        sys.exit(1)
    print(f"stage guard: {len(current)} items of {stage_count} stages ({', '.join(counts)}) "
          f"equal to {inputs}")


if __name__ == "__main__":
    main()
