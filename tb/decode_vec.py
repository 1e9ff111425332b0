#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# decode_vec.py   Field decoder for vector file cycle records
# ----------------------------------------------------------------------------

import argparse
import sys

SLOT_FIELDS = 4
TAG_FIELDS = 6
PORT_FIELDS = 6
RECORD_FIELDS = 21


def payload_text(payload):
    return ('rob=%02x dest=%02x/%d src1=%02x/%d src2=%02x/%d op=%04x' % (
        (payload >> 15) & 0x7F, (payload >> 39) & 0x7F, (payload >> 38) & 1,
        (payload >> 31) & 0x7F, (payload >> 30) & 1, (payload >> 23) & 0x7F,
        (payload >> 22) & 1, payload & 0x7FFF))


def tag_text(word):
    return 'p%02x' % (word & 0x7F) if word & 0x80 else '-'


def decode(cycle, number, fields):
    values = [int(field, 16) for field in fields[1:]]
    rst_n = values[0]
    slots = values[1:1 + SLOT_FIELDS]
    tags = values[5:5 + TAG_FIELDS]
    flush, chk, cred = values[11], values[12], values[13]
    ports = values[14:14 + PORT_FIELDS]

    print('cycle %d (line %d) rst_n=%d chk=%d cred=%d flush=%s tags=%s' % (
        cycle, number, rst_n, chk, cred,
        '%02x' % (flush & 0x7F) if flush & 0x80 else '-',
        ' '.join(tag_text(tag) for tag in tags)))
    for slot, word in enumerate(slots):
        if word >> 49 & 1:
            print('  disp_uop_%d class=%d %s' % (slot, (word >> 46) & 7, payload_text(word)))
    for port, word in enumerate(ports):
        if word >> 46 & 1:
            print('  iss_uop_%d %s' % (port, payload_text(word)))
        elif word:
            print('  iss_uop_%d not valid, payload %012x' % (port, word))


def main():
    parser = argparse.ArgumentParser(description='Decode cycle records of a vector file.')
    parser.add_argument('path')
    parser.add_argument('first', type=int, help='first cycle, counted from 0')
    parser.add_argument('count', type=int, nargs='?', default=1)
    args = parser.parse_args()

    cycle = 0
    shown = 0
    with open(args.path) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.split()
            if not fields or fields[0] != 'C':
                if fields and fields[0] in ('R', 'M', 'D', 'P') and args.first <= cycle < args.first + args.count:
                    print('  record before cycle %d: %s' % (cycle, line.strip()))
                continue
            if len(fields) != RECORD_FIELDS:
                sys.exit('line %d: %d fields in a cycle record' % (number, len(fields)))
            if cycle >= args.first:
                decode(cycle, number, fields)
                shown += 1
                if shown == args.count:
                    return
            cycle += 1
    if shown == 0:
        sys.exit('%s has no cycle %d' % (args.path, args.first))


if __name__ == '__main__':
    main()
