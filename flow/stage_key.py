#!/usr/bin/env python3
import argparse
import glob
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys

FAILED = 2
OUT_OF_DATE = 3


class Stage:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.config_inputs = []
        self.results = []
        self.settings = []
        self.tools = []


class StageOption(argparse.Action):
    def __call__(self, parser, namespace, values, option_string=None):
        if self.dest == "stage":
            namespace.stages.append(Stage(values))
        elif not namespace.stages:
            parser.error(f"{option_string} comes before the first --stage")
        else:
            getattr(namespace.stages[-1], self.dest).extend(values)


def fail(message):
    print(f"stage_key: {message}", file=sys.stderr)
    sys.exit(FAILED)


class Flow:
    def __init__(self, args):
        self.keys = os.path.abspath(args.keys)
        self.root = os.path.abspath(args.root)
        self.orfs = os.path.abspath(args.orfs)
        self.dry_run = args.dry_run
        self.session = args.session
        self.stages = args.stages
        self.places = sorted([(os.path.abspath(args.work), "$(MSU_WORK)"),
                              (self.root, "$(MSU_ROOT)"),
                              (self.orfs, "$(FLOW_HOME)")],
                             key=lambda place: -len(place[0]))
        self.config_path = args.config
        self.config = read_config(args.config) if args.config else {}
        for definition in args.define:
            name, _, value = definition.partition("=")
            self.config[name] = value
        self.tool_outputs = {}

    def shown(self, path):
        path = os.path.abspath(path)
        for folder, token in self.places:
            if path.startswith(folder + os.sep):
                rest = path[len(folder) + 1:]
                return rest if token == "$(MSU_ROOT)" else f"{token}/{rest}"
        return path

    def normalized(self, text):
        for folder, token in self.places:
            text = text.replace(folder, token)
        return text

    # CONFIG VARIABLES
    # Only plain assignments are read. A value that leans on a variable that
    # neither the config nor --define sets stops the key, rather than keying
    # a stage on a guessed file name.
    def resolved(self, name, depth=0):
        if name == "MSU_ROOT":
            return self.root
        if name not in self.config:
            fail(f"{name} is not set in {self.shown(self.config_path)}")
        if depth > 8:
            fail(f"{name} in {self.shown(self.config_path)} refers to itself")
        value = re.sub(r"\$\((\w+)\)", lambda match: self.resolved(match.group(1), depth + 1), self.config[name])
        if "$" in value:
            fail(f"cannot resolve {name} = {self.config[name]} in {self.shown(self.config_path)}")
        return value

    # TOOL VERSIONS
    # A version query takes up to half a second, so its answer is kept in the
    # keys folder for the rest of the make session that asked it.
    def tool_output(self, command):
        if command in self.tool_outputs:
            return self.tool_outputs[command]
        cache_path = os.path.join(self.keys, "tools.json")
        try:
            with open(cache_path) as text:
                cache = json.load(text)
        except (OSError, ValueError):
            cache = {}
        if not self.session or cache.get("session") != self.session:
            cache = {"session": self.session, "outputs": {}}
        output = cache["outputs"].get(command)
        if output is None:
            try:
                run = subprocess.run(shlex.split(command), capture_output=True, text=True, timeout=60)
            except (OSError, ValueError, subprocess.TimeoutExpired) as error:
                fail(f"tool check '{command}' did not run: {error}")
            if run.returncode != 0:
                fail(f"tool check '{command}' exited with {run.returncode}")
            output = " / ".join(line.strip() for line in (run.stdout + run.stderr).splitlines() if line.strip())
            if self.session and not self.dry_run:
                cache["outputs"][command] = output
                os.makedirs(self.keys, exist_ok=True)
                with open(cache_path + ".new", "w") as text:
                    json.dump(cache, text, indent=1)
                os.replace(cache_path + ".new", cache_path)
        self.tool_outputs[command] = output
        return output

    # INPUT FILES
    def expanded(self, stage, pattern):
        paths = sorted(glob.glob(pattern)) if glob.has_magic(pattern) else [pattern]
        if not paths:
            fail(f"{stage.name}: no input matches {self.shown(pattern)}")
        files = []
        for path in paths:
            if os.path.isdir(path):
                for folder, folders, names in os.walk(path):
                    folders[:] = sorted(name for name in folders if name != "__pycache__")
                    files += [os.path.join(folder, name) for name in sorted(names) if not name.endswith(".pyc")]
            elif os.path.isfile(path):
                files.append(path)
            else:
                fail(f"{stage.name}: input {self.shown(path)} is missing")
        return [os.path.abspath(path) for path in files]

    # The ORFS scripts are keyed whole with synth, at the head of the chain,
    # so neither their own sources nor a source of one of them is followed.
    def sourced(self, stage, path):
        if not path.endswith((".tcl", ".sdc")) or path.startswith(self.orfs + os.sep):
            return []
        files = []
        with open(path, errors="replace") as text:
            for number, line in enumerate(text, 1):
                match = re.match(r"\s*source\s+(?:-\S+\s+)*[\"{]?([^\"}\s;]+)", line)
                if not match:
                    continue
                target = match.group(1)
                if target.startswith("$::env(SCRIPTS_DIR)"):
                    continue
                target = target.replace("$::env(MSU_FLOW_DIR)", os.path.join(self.root, "flow"))
                target = target.replace("$::env(MSU_ROOT)", self.root)
                if "$" in target or not os.path.isabs(target):
                    fail(f"{stage.name}: cannot follow '{match.group(1)}' in {self.shown(path)}:{number}")
                if not os.path.isfile(target):
                    fail(f"{stage.name}: {self.shown(path)}:{number} sources {self.shown(target)}, which is missing")
                files.append(os.path.abspath(target))
        return files

    def stage_files(self, stage):
        files = []
        for pattern in stage.inputs:
            files += self.expanded(stage, pattern)
        for name in stage.config_inputs:
            value = self.resolved(name).split()
            if not value:
                fail(f"{stage.name}: {name} names no file in {self.shown(self.config_path)}")
            for path in value:
                files += self.expanded(stage, path)
        pending = list(files)
        while pending:
            for path in self.sourced(stage, pending.pop()):
                if path not in files:
                    files.append(path)
                    pending.append(path)
        return sorted(set(files), key=self.shown)

    # KEYS
    def manifest(self, stage, after):
        lines = [f"stage {stage.name}", f"after {after}"]
        lines += [f"tool {command}: {self.tool_output(command)}" for command in stage.tools]
        lines += [f"setting {self.normalized(setting)}" for setting in stage.settings]
        for path in self.stage_files(stage):
            with open(path, "rb") as data:
                lines.append(f"input {self.shown(path)} {hashlib.sha256(data.read()).hexdigest()}")
        return lines

    def key_path(self, stage, suffix=".key"):
        return os.path.join(self.keys, stage.name + suffix)

    def stored(self, stage):
        try:
            with open(self.key_path(stage)) as text:
                lines = text.read().splitlines()
        except FileNotFoundError:
            return None, []
        if not lines or not lines[0].startswith("key "):
            return None, []
        return lines[0][4:], lines[1:]

    def chain(self, last):
        names = [stage.name for stage in self.stages]
        if last not in names:
            fail(f"no stage {last}; stages are {' '.join(names)}")
        after = "none"
        entries = []
        for stage in self.stages[:names.index(last) + 1]:
            lines = self.manifest(stage, after)
            key = hashlib.sha256("\n".join(lines).encode()).hexdigest()
            entries.append((stage, key, lines))
            after = key
        return entries

    def reason(self, stage, key, lines, previous):
        stored_key, stored_lines = self.stored(stage)
        if stored_key is None:
            return "no key yet"
        if stored_key != key:
            return difference(stored_lines, lines, previous)
        for path in stage.results:
            if not os.path.isfile(path):
                return f"{self.shown(path)} is missing"
        return None


def difference(old, new, previous):
    def grouped(lines, kind):
        return [line for line in lines if line.startswith(kind + " ")]

    if grouped(old, "after") != grouped(new, "after"):
        return f"{previous} changed"
    if grouped(old, "tool") != grouped(new, "tool"):
        changed = sorted(set(grouped(new, "tool")) - set(grouped(old, "tool")))
        return f"tool changed, {changed[0][5:] if changed else 'one fewer tool'}"
    if grouped(old, "setting") != grouped(new, "setting"):
        return "command line changed"
    old_files = dict(line[6:].rsplit(" ", 1) for line in grouped(old, "input"))
    new_files = dict(line[6:].rsplit(" ", 1) for line in grouped(new, "input"))
    notes = [f"{path} changed" for path in new_files if path in old_files and old_files[path] != new_files[path]]
    notes += [f"{path} added" for path in new_files if path not in old_files]
    notes += [f"{path} dropped" for path in old_files if path not in new_files]
    if not notes:
        return "key changed"
    return notes[0] + (f" and {len(notes) - 1} more" if len(notes) > 1 else "")


# COMMANDS
def check(flow, name):
    entries = flow.chain(name)
    for index, (stage, key, lines) in enumerate(entries[:-1]):
        reason = flow.reason(stage, key, lines, entries[index - 1][0].name if index else None)
        if reason is None:
            continue
        if not flow.dry_run:
            fail(f"{name}: {stage.name} is out of date ({reason}); run make {stage.name} first")
        print(f"{name}: out of date, {stage.name} runs first ({reason})")
        return OUT_OF_DATE

    stage, key, lines = entries[-1]
    previous = entries[-2][0].name if len(entries) > 1 else None
    reason = flow.reason(stage, key, lines, previous)
    if reason is None:
        count = sum(line.startswith("input ") for line in lines)
        inputs = f"{count} input{'' if count == 1 else 's'}"
        before = f" and {previous}" if previous else " and tools"
        print(f"{name}: up to date, key {key[:12]} ({inputs}, command line{before} unchanged)")
        return 0

    print(f"{name}: out of date, {reason}, key {key[:12]}")
    if flow.dry_run:
        return OUT_OF_DATE

    # A stage that runs again can give another result from the same inputs,
    # so the keys of the stages after it go too.
    os.makedirs(flow.keys, exist_ok=True)
    names = [each.name for each in flow.stages]
    for later in flow.stages[names.index(name):]:
        if os.path.exists(flow.key_path(later)):
            os.remove(flow.key_path(later))
    with open(flow.key_path(stage, ".next"), "w") as text:
        text.write("\n".join([f"key {key}"] + lines) + "\n")
    return OUT_OF_DATE


def main():
    parser = argparse.ArgumentParser(description="Content keys of the flow stages.")
    parser.add_argument("command", choices=["check", "key"])
    parser.add_argument("stage_name", metavar="stage")
    parser.add_argument("--keys", required=True)
    parser.add_argument("--root", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--orfs", required=True)
    parser.add_argument("--config")
    parser.add_argument("--define", action="append", default=[], metavar="NAME=VALUE")
    parser.add_argument("--dry-run", action="store_true")
    parser.add_argument("--session", help="make session whose tool versions may be reused")
    parser.set_defaults(stages=[])
    parser.add_argument("--stage", action=StageOption)
    parser.add_argument("--input", dest="inputs", nargs="+", action=StageOption)
    parser.add_argument("--config-input", dest="config_inputs", nargs="+", action=StageOption)
    parser.add_argument("--result", dest="results", nargs="+", action=StageOption)
    parser.add_argument("--setting", dest="settings", nargs=1, action=StageOption)
    parser.add_argument("--tool", dest="tools", nargs="+", action=StageOption)
    args = parser.parse_args()

    if any(stage.config_inputs for stage in args.stages) and not args.config:
        parser.error("--config-input needs --config")
    flow = Flow(args)
    if args.command == "key":
        print(flow.chain(args.stage_name)[-1][1])
        return 0
    return check(flow, args.stage_name)


def read_config(path):
    try:
        with open(path) as text:
            joined = text.read().replace("\\\n", " ")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    values = {}
    for line in joined.splitlines():
        match = re.match(r"\s*(?:export\s+)?([A-Za-z_]\w*)\s*([:?+]?)=\s*(.*?)\s*$", line.split("#", 1)[0])
        if not match:
            continue
        name, kind, value = match.groups()
        if kind == "+" and name in values:
            values[name] += " " + value
        elif kind != "?" or name not in values:
            values[name] = value
    return values


if __name__ == "__main__":
    sys.exit(main())
