#!/usr/bin/env python3
# Proofs for the block's surviving mutants

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
HERE = os.path.join(ROOT, 'scripts', 'mutant_proofs')
EQUIV_HOOK = os.path.join(ROOT, 'tools', 'copy_equiv.sh')

COMMON = ['iq_apb_regs.v', 'iq_clock_gate.v', 'iq_clock_mux.v', 'iq_mbist.v', 'iq_payload_ram.v',
          'iq_phase_gen.v', 'iq_reset_sync.v', 'iq_sync.v']
SPINE = ['iq_broadcast.v', 'iq_column.v', 'iq_credit_counter.v', 'iq_crossbar.v', 'iq_dispatch.v',
         'iq_drain_monitor.v', 'iq_issue_east.v', 'iq_slot_free_list.v']

# Mutations as text patches of the committed RTL
# Each patch names the exact text that the mutant changes, which has to occur once.
WINDOW_COUNT = ('rtl/tile/iq_window.v',
                '    wire ring_empty = count_q <= ONE;\n',
                "    wire ring_empty = {count_q[COUNT-1:1], 1'b0} <= ONE;\n")

# A wrong lane of the same compare, which the bench and the proof have to catch
WINDOW_COUNT_BAD = ('rtl/tile/iq_window.v',
                    '    wire ring_empty = count_q <= ONE;\n',
                    "    wire ring_empty = {count_q[COUNT-1:2], 1'b0, count_q[0]} <= ONE;\n")

# Lane 0 of the row-1 write that takes ~enter_older[1]
# The write enables only lane 'other', which is above 'entry', so lane 0 of that row is never enabled.
SHADOW_AGE_LANE = ('rtl/tile/iq_shadow.v',
                   '                    older_q[entry][other] <= ~enter_older[entry];\n',
                   "                    older_q[entry][other] <= (entry == 1 && other == 0) ? 1'b0"
                   ' : ~enter_older[entry];\n')

# The update write of entry_mask[8] enabled in every cycle, as in the mutant netlist
# Synthesis orders the three writes enter, update and decay, and the last one taken wins.
SHADOW_MASK = ('rtl/tile/iq_shadow.v',
               '            end else if (update_hit[entry]) begin\n'
               '                entry_mask[entry] <= result_mask;\n'
               '            end else begin\n'
               '                entry_mask[entry] <= entry_mask[entry] & ~dead_bins;\n'
               '            end\n',
               '            end\n'
               '            if (entry == 8 || (!enter_hit[entry] && update_hit[entry])) begin\n'
               '                entry_mask[entry] <= result_mask;\n'
               '            end\n'
               '            if (!enter_hit[entry] && !update_hit[entry]) begin\n'
               '                entry_mask[entry] <= entry_mask[entry] & ~dead_bins;\n'
               '            end\n')

# command_select_q loaded by every core access that finds no answer, idle handshake or not
APB_SELECT = ('rtl/common/iq_apb_regs.v',
              '                        command_select_q <= access_select;\n'
              '                        command_write_q  <= apb_pwrite;\n'
              '                        command_bit_q    <= write_bit;\n'
              '                    end\n',
              '                        command_write_q  <= apb_pwrite;\n'
              '                        command_bit_q    <= write_bit;\n'
              '                    end\n'
              '                    command_select_q <= access_select;\n')

# The broadcast's clr_valid loaded from clear_valid during reset too
BROADCAST_CLEAR = ('rtl/spine/iq_broadcast.v',
                   '        if (reset) begin\n            clr_valid <= 8\'d0;\n',
                   '        if (1\'b0) begin\n            clr_valid <= 8\'d0;\n')

CASES = [
    dict(name='0', mutant=0, kind='equiv', top='iq_window', patch=WINDOW_COUNT, files=['rtl/tile/iq_window.v'],
         parameters='DEPTH=8', clocks=['clk'], expect='PROVED',
         claim='iq_window, every output from any equal start state'),
    dict(name='0-wrong-lane', mutant=None, kind='equiv', top='iq_window', patch=WINDOW_COUNT_BAD,
         files=['rtl/tile/iq_window.v'], parameters='DEPTH=8', clocks=['clk'], expect='FAILED',
         claim='a real change of the same compare, which has to fail'),
    dict(name='21', mutant=21, kind='equiv', top='iq_shadow', patch=SHADOW_AGE_LANE,
         files=['rtl/tile/iq_shadow.v'], parameters='-', clocks=['clk'], expect='PROVED',
         claim='iq_shadow, every output from any equal start state'),
    dict(name='98', mutant=98, kind='equiv', top='iq_shadow', patch=SHADOW_MASK,
         files=['rtl/tile/iq_shadow.v'], parameters='-', clocks=['clk'], expect='PROVED',
         claim='iq_shadow, every output from any equal start state'),
    dict(name='9-spine', mutant=9, kind='spine', expect='PROVED',
         claim='baroque_iq with the tiles as free boxes: after the first spine clock edge, a spine reset '
               'without core_reset finds clear_valid at zero (k-induction)'),
    dict(name='9-tile', mutant=9, kind='tile', expect='PROVED',
         claim='iq_tile, every output, with clr_valid inverted whenever rst is high'),
    dict(name='107', mutant=107, kind='apb', patch=APB_SELECT, expect='PROVED', open=True,
         claim='iq_apb_regs, every output after a joint reset, with both clocks free (bounded)'),
]


def run(command, log, cwd=ROOT, timeout=None):
    with open(log, 'w') as stream:
        try:
            return subprocess.run(command, cwd=cwd, stdout=stream, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return None


def patched(path, patch):
    name, old, new = patch
    text = open(os.path.join(ROOT, path)).read()
    if path != name:
        return text
    count = text.count(old)
    if count != 1:
        raise SystemExit(f'mutant_proofs: the patch text occurs {count} times in {path}')
    return text.replace(old, new)


# Prove two copies equal with the equivalence hook
def prove_equiv(case, work, wall):
    for side in ('golden', 'candidate'):
        os.makedirs(os.path.join(work, 'in', side))
    for path in case['files']:
        shutil.copy(os.path.join(ROOT, path), os.path.join(work, 'in', 'golden'))
        with open(os.path.join(work, 'in', 'candidate', os.path.basename(path)), 'w') as stream:
            stream.write(patched(path, case['patch']))
    status = run([EQUIV_HOOK, case['top'], work, 'same_state', str(wall), '-', '0', case['parameters']]
                 + case['clocks'], os.path.join(work, 'hook.log'))
    return {0: 'PROVED', 1: 'FAILED'}.get(status, 'UNDECIDED'), os.path.join(work, 'hook.log')


# Prove the tile deaf to clr_valid during its reset
def prove_tile(case, work, wall):
    header = open(os.path.join(ROOT, 'rtl/tile/iq_tile.v')).read().split(');', 1)[0]
    ports = re.findall(r'(input|output)\s+wire\s*(\[[^\]]+\])?\s*(\w+)', header)
    declarations = ',\n'.join(f'    {direction} wire {width or ""} {name}'.replace('TILE_CHAINS', '9')
                              for direction, width, name in ports)
    for side, value in (('golden', 'clr_valid'), ('candidate', 'clr_valid ^ {8{rst}}')):
        os.makedirs(os.path.join(work, 'in', side))
        for path in ('iq_scoreboard.v', 'iq_shadow.v', 'iq_tile.v', 'iq_window.v'):
            shutil.copy(os.path.join(ROOT, 'rtl/tile', path), os.path.join(work, 'in', side))
        connections = ',\n'.join(f'        .{name}({value if name == "clr_valid" else name})'
                                 for _, _, name in ports)
        with open(os.path.join(work, 'in', side, 'tile_reset_view.v'), 'w') as stream:
            stream.write(f'// Tile seen from its ports\n\nmodule tile_reset_view (\n{declarations}\n);\n\n'
                         f'    iq_tile u_tile (\n{connections}\n    );\n\nendmodule\n')
    status = run([EQUIV_HOOK, 'tile_reset_view', work, 'same_state', str(wall), '-', '0', '-', 'clk'],
                 os.path.join(work, 'hook.log'))
    return {0: 'PROVED', 1: 'FAILED'}.get(status, 'UNDECIDED'), os.path.join(work, 'hook.log')


def sby_verdict(work, task):
    log = os.path.join(work, task, 'logfile.txt')
    text = open(log).read() if os.path.exists(log) else ''
    if 'DONE (PASS' in text:
        return 'PROVED'
    if 'DONE (FAIL' in text:
        return 'FAILED'
    return 'UNDECIDED'


# Prove the spine side of mutant 9 by induction on the block
def prove_spine(case, work, wall):
    os.makedirs(work)
    text = open(os.path.join(ROOT, 'rtl/spine/baroque_iq.v')).read()
    end = text.rindex('endmodule')
    check = ('    reg formal_armed = 1\'b0;\n'
             '    always @(posedge spine_clock) formal_armed <= 1\'b1;\n'
             '    always @* begin\n'
             '        if (formal_armed && core_reset_delayed_q && !core_reset) assert(clear_valid == 8\'d0);\n'
             '    end\n\n')
    with open(os.path.join(work, 'baroque_iq.v'), 'w') as stream:
        stream.write(text[:end] + check + text[end:])
    header = open(os.path.join(ROOT, 'rtl/tile/iq_tile.v')).read().split(');', 1)[0]
    ports = re.findall(r'(input|output)\s+wire\s*(\[[^\]]+\])?\s*(\w+)', header)
    with open(os.path.join(work, 'tile_box.v'), 'w') as stream:
        stream.write('// Tile with free outputs\n\nmodule iq_tile #(\n    parameter integer WINDOW_DEPTH = 8,\n'
                     '    parameter integer TILE_CHAINS = 9,\n    parameter integer SHADOW_DEPTH = 16\n) (\n')
        stream.write(',\n'.join(f'    {direction} wire {width or ""} {name}' for direction, width, name in ports))
        stream.write('\n);\n\n')
        for direction, _, name in ports:
            if direction == 'output':
                stream.write(f'    assign {name} = $anyseq;\n')
        stream.write('\nendmodule\n')
    sources = [f'rtl/common/{name}' for name in COMMON] + [f'rtl/spine/{name}' for name in SPINE]
    with open(os.path.join(work, 'spine.sby'), 'w') as stream:
        stream.write('[options]\nmode prove\ndepth 3\nmulticlock on\n\n[engines]\nsmtbmc yices\n\n[script]\n')
        stream.write('read_verilog -sv -formal tile_box.v cells.v '
                     + ' '.join(os.path.basename(source) for source in sources) + ' baroque_iq.v\n')
        stream.write('prep -top baroque_iq\n\n[files]\nbaroque_iq.v\ntile_box.v\n')
        stream.write(os.path.join(HERE, 'cells.v') + '\n')
        stream.write(''.join(os.path.join(ROOT, source) + '\n' for source in sources))
    run(['sby', '-f', 'spine.sby'], os.path.join(work, 'sby.log'), cwd=work, timeout=wall)
    return sby_verdict(work, 'spine'), os.path.join(work, 'sby.log')


# Compare the APB block with its mutant from a joint reset
def prove_apb(case, work, wall, depth):
    os.makedirs(work)
    shutil.copy(os.path.join(ROOT, 'rtl/common/iq_apb_regs.v'), work)
    shutil.copy(os.path.join(ROOT, 'rtl/common/iq_sync.v'), work)
    mutant = patched('rtl/common/iq_apb_regs.v', case['patch']).replace('module iq_apb_regs',
                                                                       'module iq_apb_regs_mutant')
    with open(os.path.join(work, 'iq_apb_regs_mutant.v'), 'w') as stream:
        stream.write(mutant)
    with open(os.path.join(work, 'apb.sby'), 'w') as stream:
        stream.write(f'[options]\nmode bmc\ndepth {depth}\nmulticlock on\n\n[engines]\nsmtbmc yices\n\n'
                     '[script]\nread_verilog -sv -formal apb_miter.sv iq_apb_regs.v iq_apb_regs_mutant.v '
                     'iq_sync.v\nprep -top apb_miter\n\n[files]\n')
        stream.write(os.path.join(HERE, 'apb_miter.sv') + '\niq_apb_regs.v\niq_apb_regs_mutant.v\niq_sync.v\n')
    run(['sby', '-f', 'apb.sby'], os.path.join(work, 'sby.log'), cwd=work, timeout=wall)
    return sby_verdict(work, 'apb'), os.path.join(work, 'sby.log')


def main():
    parser = argparse.ArgumentParser(description='Proofs for the surviving mutants')
    parser.add_argument('--out', default='build/mutant_proofs')
    parser.add_argument('--only', help='names of cases, comma separated')
    parser.add_argument('--wall', type=int, default=1500, help='seconds for each proof')
    parser.add_argument('--apb-depth', type=int, default=120, help='solver steps of the APB comparison')
    options = parser.parse_args()

    out = os.path.abspath(os.path.join(ROOT, options.out))
    # Leave out the open cases unless named, since their bounded runs have not ended within the wall
    cases = [case for case in CASES if not case.get('open')]
    if options.only:
        cases = [case for case in CASES if case['name'] in options.only.split(',')]
    for case in CASES:
        if case not in cases and case.get('open'):
            print(f"mutant_proofs: {case['name']}: open, run only with --only {case['name']}", flush=True)
    os.environ.setdefault('FLOW_HOME', '/opt/orfs/flow')

    results = []
    for case in cases:
        work = os.path.join(out, case['name'])
        shutil.rmtree(work, ignore_errors=True)
        print(f"mutant_proofs: {case['name']}: {case['claim']}", flush=True)
        start = time.time()
        if case['kind'] == 'equiv':
            verdict, log = prove_equiv(case, work, options.wall)
        elif case['kind'] == 'tile':
            verdict, log = prove_tile(case, work, options.wall)
        elif case['kind'] == 'spine':
            verdict, log = prove_spine(case, work, options.wall)
        else:
            verdict, log = prove_apb(case, work, options.wall, options.apb_depth)
        seconds = time.time() - start
        good = verdict == case['expect']
        results.append((case, verdict, good))
        print(f"mutant_proofs: {case['name']}: {verdict} in {seconds:.0f} s, expected {case['expect']}"
              f"{'' if good else ', MISMATCH'} ({log})", flush=True)

    print('\ncase            mutant  verdict    expected')
    for case, verdict, good in results:
        mutant = '-' if case['mutant'] is None else str(case['mutant'])
        print(f"{case['name']:<15} {mutant:<7} {verdict:<10} {case['expect']}{'' if good else '  MISMATCH'}")
    failed = sum(1 for _, _, good in results if not good)
    print(f'{len(results) - failed} passed, {failed} failed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
