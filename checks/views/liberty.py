import re

from common import Failed, need

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def words(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return [token.strip('"') if token.startswith('"') else token for token in TOKEN.findall(text)]


def parse(path):
    """The library group of a Liberty file, with its groups, attributes and complex attributes."""
    tokens = words(open(need(path)).read())
    stack = [Group("file", [])]
    at = 0
    while at < len(tokens):
        token = tokens[at]
        if token == "}":
            if len(stack) == 1:
                raise Failed(f"{path}: unbalanced braces")
            stack.pop()
            at += 1
        elif token == ";":
            at += 1
        elif at + 1 < len(tokens) and tokens[at + 1] == ":":
            end = tokens.index(";", at)
            stack[-1].attributes[token] = " ".join(tokens[at + 2:end])
            at = end + 1
        elif at + 1 < len(tokens) and tokens[at + 1] == "(":
            close = tokens.index(")", at)
            args = [word for word in tokens[at + 2:close] if word != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                at = close + 2
            else:
                stack[-1].complex.setdefault(token, []).append(args)
                at = close + 1
        else:
            raise Failed(f"{path}: unread word {token!r} near word {at}")
    if len(stack) != 1 or len(stack[0].groups) != 1:
        raise Failed(f"{path}: not one library group")
    return stack[0].groups[0]


def numbers(args):
    return [float(value) for arg in args for value in arg.split(",") if value.strip()]


def pins(library):
    """Every pin of the library's one cell, those inside buses included."""
    cells = library.find("cell")
    if len(cells) != 1:
        raise Failed(f"the library has {len(cells)} cells, not one")
    found = []
    for group in cells[0].groups:
        if group.kind == "pin":
            found.append(group)
        elif group.kind == "bus":
            found.extend(pin for pin in group.groups if pin.kind == "pin")
    return found


def table(library, group):
    """(axes, values): axes maps each variable to its index values; values is a list of rows."""
    template = group.args[0] if group.args else ""
    templates = {one.args[0]: one for one in library.find("lu_table_template")}
    if template not in templates:
        raise Failed(f"no table template {template!r}")
    axes = {}
    for number in (1, 2, 3):
        variable = templates[template].attributes.get(f"variable_{number}")
        if variable is None:
            break
        index = group.complex.get(f"index_{number}") or templates[template].complex.get(f"index_{number}")
        if not index:
            raise Failed(f"template {template} has no index_{number}")
        axes[variable] = numbers(index[0])
    values = [numbers([row]) for row in group.complex.get("values", [[]])[0]]
    if len(axes) == 1:
        values = [[value] for value in values[0]]
    return list(axes.items()), values
