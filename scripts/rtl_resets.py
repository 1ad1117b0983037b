# ==========================================================================
# rtl_resets.py  Registers that the RTL resets, by module
# ==========================================================================

import re

COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)
MODULE = re.compile(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", re.DOTALL)
BLOCK_WORD = re.compile(r"\b(begin|end)\b")
RESET_IF = re.compile(r"\bif\s*\(\s*[!~]?\s*(\w*(?:rst|reset)\w*)\s*\)")
TARGET = re.compile(r"(\w+)\s*(?:\[[^\]]*\]\s*)*<=")


class RtlError(Exception):
    pass


def block_end(text, start):
    """Index after the statement or begin-end block that starts at start."""
    match = re.compile(r"\s*").match(text, start)
    position = match.end()
    if not text.startswith("begin", position):
        end = text.find(";", position)
        if end < 0:
            raise RtlError("statement without an end")
        return end + 1
    depth = 0
    for word in BLOCK_WORD.finditer(text, position):
        depth += 1 if word.group(1) == "begin" else -1
        if depth == 0:
            return word.end()
    raise RtlError("begin without end")


def read(paths):
    """Per module: the names assigned under a reset, and its instances."""
    sources = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = COMMENT.sub("", handle.read())
        except OSError as error:
            raise RtlError(f"cannot read {path}: {error.strerror}")
        for module in MODULE.finditer(text):
            sources[module.group(1)] = (path, module.group(2))

    resets = {}
    instances = {}
    known = "|".join(sorted(sources, key=len, reverse=True))
    parameters = r"#\s*\((?:[^()]|\((?:[^()]|\([^()]*\))*\))*\)"
    instance_pattern = re.compile(rf"\b({known})\s*(?:{parameters})?\s*(\w+)\s*\(")
    for name, (path, body) in sources.items():
        instances[name] = {match.group(2): match.group(1) for match in instance_pattern.finditer(body)}
        names = set()
        for always in re.finditer(r"\balways_ff\s*@\s*\([^)]*\)", body):
            try:
                end = block_end(body, always.end())
            except RtlError as error:
                raise RtlError(f"{path}: {name}: {error}")
            block = body[always.end():end]
            for branch in RESET_IF.finditer(block):
                try:
                    branch_end = block_end(block, branch.end())
                except RtlError as error:
                    raise RtlError(f"{path}: {name}: {error}")
                names.update(TARGET.findall(block[branch.end():branch_end]))
        resets[name] = names
    return resets, instances


def has_reset(resets, instances, top, register):
    """Whether the register, a dotted path below top, is assigned under a reset."""
    segments = register.split(".")
    module = top
    for segment in segments[:-1]:
        scope = re.sub(r"\[.*$", "", segment)
        if scope in instances.get(module, {}):
            module = instances[module][scope]
    if module not in resets:
        raise RtlError(f"no RTL for module {module} of {register}")
    return re.sub(r"\[.*$", "", segments[-1]) in resets[module]
