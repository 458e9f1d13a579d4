import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('source')
    parser.add_argument('out')
    parser.add_argument('--after', required=True, help='text of the anchor line')
    parser.add_argument('--drop', required=True, help='text of the first line after it to remove')
    args = parser.parse_args()

    lines = open(args.source).read().splitlines(keepends=True)
    anchors = [i for i, line in enumerate(lines) if line.strip() == args.after]
    if len(anchors) != 1:
        print(f'plant: anchor "{args.after}" found {len(anchors)} times in {args.source}')
        return 1
    for i in range(anchors[0] + 1, len(lines)):
        if lines[i].strip() == args.drop:
            del lines[i]
            open(args.out, 'w').write(''.join(lines))
            print(f'plant: {args.source} line {i + 1} "{args.drop}" removed in {args.out}')
            return 0
    print(f'plant: "{args.drop}" not found after "{args.after}" in {args.source}')
    return 1


if __name__ == '__main__':
    sys.exit(main())
