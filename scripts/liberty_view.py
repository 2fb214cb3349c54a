import re

TOKEN = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([{}():;,])|([^\s{}():;,"]+))', re.S)


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    position = 0
    found = []
    text = text.rstrip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise LibertyError(f'unreadable text at {text[position:position + 40]!r}')
        if match.end() == position:
            break
        position = match.end()
        quoted, mark, word = match.groups()
        if quoted is not None:
            found.append(('string', quoted[1:-1]))
        elif mark is not None:
            found.append(('mark', mark))
        elif word is not None:
            found.append(('word', word))
    return found


def parse(text):
    items = tokens(text)
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(items):
            raise LibertyError('unexpected end of file')
        kind, value = items[index]
        if expected is not None and value != expected:
            raise LibertyError(f'expected {expected!r}, found {value!r} at token {index}')
        index += 1
        return kind, value

    def body(group):
        while True:
            kind, value = take()
            if kind == 'mark' and value == '}':
                return
            if kind != 'word':
                raise LibertyError(f'expected a name, found {value!r} at token {index}')
            name = value
            _, mark = take()
            if mark == ':':
                parts = []
                while True:
                    kind, value = take()
                    if kind == 'mark' and value == ';':
                        break
                    parts.append(value)
                group.attributes[name] = ' '.join(parts)
            elif mark == '(':
                args = []
                while True:
                    kind, value = take()
                    if kind == 'mark' and value == ')':
                        break
                    if kind == 'mark' and value == ',':
                        continue
                    args.append(value)
                if index < len(items) and items[index] == ('mark', '{'):
                    take('{')
                    child = Group(name, args)
                    body(child)
                    group.groups.append(child)
                else:
                    if index < len(items) and items[index] == ('mark', ';'):
                        take(';')
                    group.complex.setdefault(name, []).append(args)
            else:
                raise LibertyError(f'unexpected {mark!r} after {name} at token {index}')

    kind, value = take()
    if value != 'library':
        raise LibertyError('the file does not start with a library group')
    take('(')
    args = []
    while True:
        kind, value = take()
        if value == ')':
            break
        args.append(value)
    take('{')
    library = Group('library', args)
    body(library)
    if index != len(items):
        raise LibertyError('text after the library group')
    return library


def numbers(text):
    return [float(part) for part in text.replace(' ', '').split(',') if part != '']


class Table:
    def __init__(self, variables, indices, values):
        self.variables = variables
        self.indices = indices
        self.values = values

    def _bracket(self, axis, point):
        index = self.indices[axis]
        if len(index) == 1:
            return 0, 0, 0.0
        if point < index[0] - 1e-12 or point > index[-1] + 1e-12:
            raise LibertyError(f'{self.variables[axis]} {point:.5f} lies outside the table ({index[0]} to {index[-1]})')
        low = 0
        while low < len(index) - 2 and point > index[low + 1]:
            low += 1
        share = (point - index[low]) / (index[low + 1] - index[low])
        return low, low + 1, share

    def _row(self, fixed):
        if len(self.indices) == 1:
            return self.values[0]
        return self.values[fixed]

    def lookup(self, point):
        if not self.indices:
            return self.values[0][0]
        if len(self.indices) == 1:
            low, high, share = self._bracket(0, point[0])
            row = self.values[0]
            return row[low] + share * (row[high] - row[low])
        first = self._bracket(0, point[0])
        second = self._bracket(1, point[1])
        result = 0.0
        for row, row_weight in ((first[0], 1 - first[2]), (first[1], first[2])):
            line = self.values[row]
            result += row_weight * (line[second[0]] + second[2] * (line[second[1]] - line[second[0]]))
        return result

    @staticmethod
    def _axis_bound(index, line, point):
        # Between two table points a curve that bends one way lies between their chord and the line of the
        # neighbouring interval, extended, so the gap between the two bounds the error of linear interpolation.
        if len(index) < 3:
            return 0.0
        low = 0
        while low < len(index) - 2 and point > index[low + 1]:
            low += 1
        high = low + 1
        slope = (line[high] - line[low]) / (index[high] - index[low])
        bound = 0.0
        if low > 0:
            left = (line[low] - line[low - 1]) / (index[low] - index[low - 1])
            bound = max(bound, abs(slope - left) * (point - index[low]))
        if high < len(index) - 1:
            right = (line[high + 1] - line[high]) / (index[high + 1] - index[high])
            bound = max(bound, abs(right - slope) * (index[high] - point))
        return bound

    def interpolation_bound(self, point):
        if not self.indices:
            return 0.0
        if len(self.indices) == 1:
            return self._axis_bound(self.indices[0], self.values[0], point[0])
        first = self._bracket(0, point[0])
        second = self._bracket(1, point[1])
        along_second = max(self._axis_bound(self.indices[1], self.values[row], point[1]) for row in (first[0], first[1]))
        columns = [[row[column] for row in self.values] for column in (second[0], second[1])]
        along_first = max(self._axis_bound(self.indices[0], column, point[0]) for column in columns)
        return along_first + along_second


class View:
    def __init__(self, path):
        with open(path) as handle:
            self.library = parse(handle.read())
        self.templates = {}
        for template in self.library.find('lu_table_template'):
            variables = [template.attributes[key] for key in ('variable_1', 'variable_2', 'variable_3')
                         if key in template.attributes]
            indices = [numbers(template.complex[key][0][0]) for key in ('index_1', 'index_2', 'index_3')
                       if key in template.complex]
            if len(variables) != len(indices):
                raise LibertyError(f'template {template.args[0]} has {len(variables)} variables and {len(indices)} indices')
            self.templates[template.args[0]] = (variables, indices)
        cells = self.library.find('cell')
        if len(cells) != 1:
            raise LibertyError(f'the view holds {len(cells)} cells, not one')
        self.cell = cells[0]
        self.pins = {}
        for group in self.cell.groups:
            if group.kind == 'pin':
                self.pins[group.args[0]] = group
            elif group.kind == 'bus':
                for pin in group.find('pin'):
                    self.pins[pin.args[0]] = pin

    def table(self, group):
        template = group.args[0] if group.args else 'scalar'
        if template == 'scalar':
            variables, indices = [], []
        else:
            if template not in self.templates:
                raise LibertyError(f'unknown template {template}')
            variables, indices = self.templates[template]
            indices = [numbers(group.complex[f'index_{axis + 1}'][0][0]) if f'index_{axis + 1}' in group.complex
                       else index for axis, index in enumerate(indices)]
        rows = [numbers(row) for row in group.complex['values'][0]]
        if indices:
            expected_rows = len(indices[0]) if len(indices) == 2 else 1
            expected_columns = len(indices[-1])
            if len(rows) != expected_rows or any(len(row) != expected_columns for row in rows):
                raise LibertyError(f'table of template {template} does not match its indices')
        return Table(variables, indices, rows)
