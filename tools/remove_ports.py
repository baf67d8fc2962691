import re
import sys


def main():
    top, ports, source, target = sys.argv[1], sys.argv[2].split(','), sys.argv[3], sys.argv[4]
    text = open(source).read()
    start = re.search(r'\bmodule\s+' + re.escape(top) + r'\s*\(', text)
    if not start:
        sys.exit(f'module {top} not found in {source}')
    end = text.index('endmodule', start.end())
    header_end = text.index(');', start.end())
    header = text[start.end():header_end]
    names = [name.strip() for name in header.split(',')]
    kept = [name for name in names if name not in ports]
    if len(kept) != len(names) - len(ports):
        sys.exit(f'{source}: not every port of {ports} is in the header of {top}')
    body = text[header_end:end]
    for port in ports:
        body, count = re.subn(r'\boutput(\s+(?:\[[^\]]*\]\s*)?)' + re.escape(port) + r'\s*;',
                              r'wire\1' + port + ';', body)
        if count != 1:
            sys.exit(f'{source}: no single output declaration of {port}')
    result = text[:start.end()] + ', '.join(kept) + body + text[end:]
    open(target, 'w').write(result)


main()
