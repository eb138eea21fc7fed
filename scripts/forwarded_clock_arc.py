import re
import sys


def closing_brace(text, start):
    depth = 0
    for at in range(text.index('{', start), len(text)):
        depth += {'{': 1, '}': -1}.get(text[at], 0)
        if depth == 0:
            return at
    raise ValueError('unbalanced braces')


def pin_span(text, pin):
    start = text.index(f'pin("{pin}") {{')
    return start, closing_brace(text, start)


target_path, source_path, output_path = sys.argv[1:4]
target = open(target_path).read()
source = open(source_path).read()

# ARCS FROM CLK
start, end = pin_span(source, 'axi_clk_out')
block = source[start:end]
arcs = []
at = block.find('timing() {')
while at >= 0:
    close = closing_brace(block, at)
    if 'related_pin : "clk"' in block[at:close]:
        arcs.append(block[at:close + 1])
    at = block.find('timing() {', close)
if not arcs:
    sys.exit(f'{source_path} has no arc from clk to axi_clk_out')

# TEMPLATES
# The two models number their table templates alike, so the copied ones are renamed.
names = sorted(set(re.findall(r'\((template_\d+)\)', ''.join(arcs))))
templates = ''
for name in names:
    match = re.search(r'lu_table_template\(' + name + r'\) \{[^}]*\}', source)
    if not match:
        sys.exit(f'{source_path} has no template {name}')
    templates += '  ' + match.group(0).replace(f'({name})', f'(forwarded_{name})') + '\n'
    arcs = [arc.replace(f'({name})', f'(forwarded_{name})') for arc in arcs]

# COPY
start, end = pin_span(target, 'axi_clk_out')
if 'timing()' in target[start:end]:
    sys.exit(f'{target_path} already has an arc to axi_clk_out')
output = target[:end] + '  ' + '\n      '.join(arcs) + '\n    ' + target[end:]
first = output.index('  lu_table_template(')
output = output[:first] + templates + output[first:]
with open(output_path, 'w') as handle:
    handle.write(output)
print(f'{output_path}: {len(arcs)} arcs from clk to axi_clk_out')
