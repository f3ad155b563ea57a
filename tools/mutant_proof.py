#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get('PLATFORM_DIR', '/opt/orfs/flow/platforms/asap7'), 'lib', 'NLDM')

# MUTANTS
# Each entry rewrites a copy of the RTL, one exact text at a time, into the
# mutant that the sign-off command's mutant check reports under that number.
# Where the check names one instance, a parameter of the copy picks it out.
# The engine's runs hold its rst_n for at least 32 cycles, the specification's
# minimum, because a shorter reset is outside what the engine supports.
LANE_PARAMETER = (
    'rtl/fve_lane.sv',
    'module fve_lane\n  import fve_engine_pkg::*;\n(',
    'module fve_lane\n  import fve_engine_pkg::*;\n#(\n  parameter bit MUTATED = 1\'b0\n) (')


def lane_instance(lane):
    return ('rtl/fve_engine.sv', 'fve_lane u_lane (', f'fve_lane #(.MUTATED(index == {lane})) u_lane (')


MUTANTS = {
    'engine-5': {
        'level': 'fve_engine',
        'change': "rtl/fve_leaf_tx.sv: 'input_valid == '0' stuck at 1 in u_leaf_tx.marker_take",
        'edits': [('rtl/fve_leaf_tx.sv',
                   '&& (input_valid == \'0) && (record_valid == \'0)',
                   '&& 1\'b1 && (record_valid == \'0)')],
    },
    'engine-28': {
        'level': 'fve_engine',
        'change': 'rtl/fve_xbar.sv: the reset write of request_in[0][0].valid goes to slice 2',
        'banks': [0, 6],
        'edits': [('rtl/fve_xbar.sv',
                   "request_in[slice][p].valid <= 1'b0;",
                   "request_in[(slice == 0 && p == 0) ? 2 : slice][p].valid <= 1'b0;")],
    },
    'engine-92': {
        'level': 'fve_engine',
        'change': "rtl/fve_window.sv: 'bank_ce[bank] && !bank_we[bank]' stuck at 1 in g_bank[11].read_issued",
        'edits': [('rtl/fve_window.sv',
                   'read_issued <= bank_ce[bank] && !bank_we[bank];',
                   'read_issued <= (bank == 11) || (bank_ce[bank] && !bank_we[bank]);')],
    },
    'engine-98': {
        'level': 'fve_engine',
        'change': 'rtl/fve_lane.sv: no reset of ring[4].walking in g_lane[3]',
        'edits': [LANE_PARAMETER, lane_instance(3),
                  ('rtl/fve_lane.sv',
                   "ring[stage].walking <= 1'b0;",
                   "if (!(MUTATED && stage == 4)) ring[stage].walking <= 1'b0;")],
    },
    'engine-99': {
        'level': 'fve_engine',
        'change': 'rtl/fve_xbar.sv: no reset of request_in[0][7].valid',
        'banks': [0, 6],
        'edits': [('rtl/fve_xbar.sv',
                   "request_in[slice][p].valid <= 1'b0;",
                   "if (!(slice == 0 && p == 7)) request_in[slice][p].valid <= 1'b0;")],
    },
    'top-2': {
        'level': 'fve_vote_update',
        'change': "rtl/fve_vote_update.sv: '!walking' stuck at 1 in update_idle",
        'edits': [('rtl/fve_vote_update.sv',
                   'assign update_idle = !q_valid && !v_valid && !walking && !sram_ce',
                   "assign update_idle = !q_valid && !v_valid && 1'b1 && !sram_ce")],
    },
    'bad-vote-update': {
        'level': 'fve_vote_update',
        'change': "rtl/fve_vote_update.sv: '!v_valid' stuck at 1 in update_idle, which a waiting vote shows "
                  '(the bad input of this proof, which must fail)',
        'edits': [('rtl/fve_vote_update.sv',
                   'assign update_idle = !q_valid && !v_valid && !walking && !sram_ce',
                   "assign update_idle = !q_valid && 1'b1 && !walking && !sram_ce")],
    },
    'bad-bank-address': {
        'level': 'fve_engine',
        'change': "rtl/fve_xbar.sv: bit 0 of bank 6's probe address inverted, which the read data shows "
                  '(the bad input of the bank models, which must fail)',
        'banks': [0, 6],
        'edits': [('rtl/fve_xbar.sv',
                   'bank_address[b] = winner_address[b];',
                   "bank_address[b] = winner_address[b] ^ ((b == 6) ? 8'd1 : 8'd0);")],
    },
    'top-15': {
        'level': 'fve_engine',
        'change': "rtl/fve_window.sv: 'bank_ce[bank] && !bank_we[bank]' stuck at 1 in g_bank[4].read_issued "
                  '(u_engine1 at the top)',
        'edits': [('rtl/fve_window.sv',
                   'read_issued <= bank_ce[bank] && !bank_we[bank];',
                   'read_issued <= (bank == 4) || (bank_ce[bank] && !bank_we[bank]);')],
    },
    'top-92': {
        'level': 'fve_engine',
        'change': 'rtl/fve_xbar.sv: no reset of request_in[1][0].valid (u_engine3 at the top)',
        'banks': [1, 2, 7, 8],
        'edits': [('rtl/fve_xbar.sv',
                   "request_in[slice][p].valid <= 1'b0;",
                   "if (!(slice == 1 && p == 0)) request_in[slice][p].valid <= 1'b0;")],
    },
    'top-101': {
        'level': 'fve_engine',
        'change': 'rtl/fve_lane.sv: no reset of age_q[2] in g_lane[3] (u_engine1 at the top)',
        'edits': [LANE_PARAMETER, lane_instance(3),
                  ('rtl/fve_lane.sv',
                   "age_q[index] <= '0;",
                   "if (!(MUTATED && index == 2)) age_q[index] <= '0;")],
    },
}

# BANK MODELS
# A lost reset of a crossbar request lets a probe read a bank once more in a
# reset, and a macro compared at its pins shows that read. Where an entry
# names banks, both copies build those banks from a model whose storage alone
# is a black box, with write pins only, so the proof compares what the read
# returns and not the read itself. The other macros stay black boxes.
MODEL_FILES = ['tests/cases/proofs/fve_proof_array.sv', 'tests/cases/proofs/fve_proof_bank.sv']
MODEL_BOX = 'fve_proof_array'


def model_banks(name, text, banks):
    if name == 'rtl/fve_window.sv':
        chosen = ' || '.join(f'bank == {bank}' for bank in banks)
        return apply_edit(text, 'fve_sram_256x128 u_bank (', f'fve_sram_256x128 #(.MODEL({chosen})) u_bank (', name)
    if name != 'rtl/fve_sram_256x128.sv':
        return text
    text = apply_edit(text, 'module fve_sram_256x128 (',
                      "module fve_sram_256x128 #(\n  parameter bit MODEL = 1'b0\n) (", name)
    instance = re.search(r'^  fakeram_256x128 u_ram \(.*?^  \);\n', text, re.S | re.M)
    if not instance:
        sys.exit(f'error: {name}: no instance of the macro')
    block = ''.join('  ' + line if line.strip() else line for line in instance.group(0).splitlines(True))
    choice = ('  if (MODEL) begin : g_model\n' + block.replace('fakeram_256x128', 'fve_proof_bank')
              + '  end else begin : g_macro\n' + block + '  end\n')
    return text[:instance.start()] + choice + text[instance.end():]


# LEVELS
# Files in the order of the design descriptions; macros are black boxes.
ENGINE_FILES = [
    'rtl/fve_engine_pkg.sv', 'rtl/fve_clock_gate.sv', 'rtl/fve_sram_256x128.sv', 'rtl/fve_gated_register.sv',
    'rtl/fve_window.sv', 'rtl/fve_xbar.sv', 'rtl/fve_lane.sv', 'rtl/fve_dispatch.sv', 'rtl/fve_bcast_rx.sv',
    'rtl/fve_leaf_tx.sv', 'rtl/fve_load_rx.sv', 'rtl/fve_engine.sv',
]
LEVELS = {
    'fve_engine': {'files': ENGINE_FILES, 'scan_out': True, 'long_reset': 'rtl/fve_engine.sv'},
    'fve_vote_update': {'files': ['rtl/fve_vote_update.sv'], 'scan_out': False, 'long_reset': None},
}

# The engine's own rst_n becomes rst_n_long, low from the pin's first low
# cycle for at least 32 cycles and then for as long as the pin stays low.
LONG_RESET = '''
  logic [5:0] reset_held;
  logic       rst_n_long;

  always_ff @(posedge clk) begin
    if (!rst_n_long) begin
      reset_held <= (reset_held == 6'd32) ? reset_held : reset_held + 6'd1;
    end else begin
      reset_held <= '0;
    end
  end

  assign rst_n_long = rst_n && !(reset_held != 6'd0 && reset_held < 6'd32);
'''


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, 'w') as handle:
        handle.write(text)


def apply_edit(text, old, new, where):
    count = text.count(old)
    if count != 1:
        sys.exit(f'error: {where}: expected one match of {old!r}, found {count}')
    return text.replace(old, new)


def long_reset(text, where):
    header_end = text.index(');', text.index('module '))
    body = re.sub(r'(?<![.\w])rst_n\b', 'rst_n_long', text[header_end + 2:])
    if 'rst_n_long' not in body:
        sys.exit(f'error: {where}: no rst_n after the port list')
    return text[:header_end + 2] + '\n' + LONG_RESET + body


def copy_design(level, edits, banks, folder):
    files = []
    names = LEVELS[level]['files']
    if banks:
        names = MODEL_FILES + names
    for name in names:
        text = read(os.path.join(ROOT, name))
        if name == LEVELS[level]['long_reset']:
            text = long_reset(text, name)
        if banks:
            text = model_banks(name, text, banks)
        for file, old, new in edits:
            if file == name:
                text = apply_edit(text, old, new, name)
        path = os.path.join(folder, name)
        write(path, f'// Generated by tools/mutant_proof.py from {name}; do not edit.\n' + text)
        files.append(path)
    unused = {file for file, _, _ in edits} - set(LEVELS[level]['files'])
    if unused:
        sys.exit('error: edits of files outside the level: ' + ' '.join(sorted(unused)))
    write(os.path.join(folder, 'files.f'), '\n'.join(files) + '\n')
    return os.path.join(folder, 'files.f')


def libraries():
    libs = []
    for vt in ('RVT', 'LVT', 'SLVT'):
        for group in ('AO', 'INVBUF', 'OA', 'SEQ', 'SIMPLE'):
            prefix = f'asap7sc7p5t_{group}_{vt}_SS_nldm_'
            libs += sorted(os.path.join(KIT, name) for name in os.listdir(KIT) if name.startswith(prefix))
    return libs + [os.path.join(KIT, 'fakeram_256x128.lib'), os.path.join(KIT, 'fakeram_256x64.lib')]


def run(command, log, cwd=None):
    with open(log, 'w') as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd)
    return result.returncode


def job(top, golden, libs, args):
    quoted = '[' + ', '.join(f"'{lib}'" for lib in libs) + ']'
    lines = [
        'input_paths:',
        f"  - ['{golden}/ref.v', '{golden}/ref.v.boxes']",
        f"  - ['net/net.v', '{golden}/ref.v.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f'liberty_files: {quoted}',
        'coarse_cells: true',
        # coupled power-ups are refused unless an x of the golden must match every value
        'golden_x: free' if args.unset_registers == 'coupled' else 'golden_x: dont_care',
        "clock: ['clk']",
        'mode: reset',
        'reset: {rst_n: 0}',
        f'reset_cycles: {args.reset_cycles}',
    ]
    if args.unset_registers:
        lines.append(f'unset_registers: {args.unset_registers}')
    if top == 'fve_engine':
        lines.append('constants: {scan_en: 0}')
    # The stages relate the netlist to the mutant's RTL. Against the original
    # they can use up their share of the search and be dropped, after which
    # eqcheck starts again without them.
    if golden == 'mutant' or not args.no_ladder:
        lines.append("hints: ['stages']")
    lines += [
        f'budget_wall_s: {args.wall}',
        f'budget_rss_gb: {args.memory}',
        f'threads: {args.threads}',
        f"report_json: '{golden}.json'",
        f"log_file: '{golden}.log'",
    ]
    return '\n'.join(lines) + '\n'


def prove(name, args):
    mutant = MUTANTS[name]
    level = mutant['level']
    folder = os.path.realpath(os.path.join(args.build, name))
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    libs = libraries()

    banks = mutant.get('banks', [])
    original_list = copy_design(level, [], banks, os.path.join(folder, 'original_rtl'))
    mutant_list = copy_design(level, mutant['edits'], banks, os.path.join(folder, 'mutant_rtl'))

    # Netlist of the mutant
    synth = [os.environ.get('SYNTH', 'gatesyn'), os.path.join(ROOT, 'tools', 'mutant_synth.tcl'),
             level, mutant_list, folder, str(args.threads)] + ([MODEL_BOX] if banks else [])
    if run(synth, os.path.join(folder, 'synth.log')) != 0 or not os.path.exists(os.path.join(folder, 'synth.v')):
        return 'synthesis failed'
    os.makedirs(os.path.join(folder, 'net'))
    if LEVELS[level]['scan_out']:
        subprocess.run([sys.executable, os.path.join(ROOT, 'tools', 'remove_ports.py'), os.path.join(folder, 'synth.v'),
                        '--top', level, '--port', 'scan_out', '-o', os.path.join(folder, 'net', 'net.v')], check=True)
    else:
        shutil.copy(os.path.join(folder, 'synth.v'), os.path.join(folder, 'net', 'net.v'))

    # References of both RTL copies
    for golden, file_list in (('original', original_list), ('mutant', mutant_list)):
        os.makedirs(os.path.join(folder, golden))
        command = [os.environ.get('SYNTH', 'gatesyn'), 'ref', '--top', level]
        for lib in libs:
            command += ['--lib', lib]
        if LEVELS[level]['scan_out']:
            command += ['--remove-port', 'scan_out']
        if banks:
            command += ['--blackbox', MODEL_BOX]
        command += ['--findings', os.path.join(folder, golden, 'findings.txt'),
                    '-o', os.path.join(folder, golden, 'ref.v'), '-f', file_list]
        if run(command, os.path.join(folder, golden + '_ref.log')) != 0:
            return f'reference of the {golden} RTL failed'

    # The netlist against the mutant's RTL, then against the original's
    results = {}
    seconds = {}
    for golden in ('mutant', 'original'):
        write(os.path.join(folder, golden + '.yaml'), job(level, golden, libs, args))
        start = time.monotonic()
        code = run([os.environ.get('EQUIV', 'eqcheck'), '--config', golden + '.yaml'],
                   os.path.join(folder, golden + '.run.log'), cwd=folder)
        seconds[golden] = round(time.monotonic() - start)
        results[golden] = code
        if code != 0:
            break
    summary = {'mutant': name, 'change': mutant['change'], 'banks': banks, 'exit': results, 'seconds': seconds}
    write(os.path.join(folder, 'result.json'), json.dumps(summary, indent=1) + '\n')
    if results.get('mutant') != 0:
        return f'netlist against the mutant RTL: exit {results["mutant"]}'
    if results.get('original') != 0:
        return f'mutant against the original RTL: exit {results["original"]}'
    return None


def main():
    parser = argparse.ArgumentParser(description='Prove a surviving mutant equal to the original RTL.')
    parser.add_argument('names', nargs='*', help='mutants to prove (default: all but the bad inputs)')
    parser.add_argument('--build', default=os.path.join(ROOT, 'build', 'mutant_proofs'))
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--wall', type=int, default=3600)
    parser.add_argument('--memory', type=int, default=9, help='memory budget of each proof, GB')
    parser.add_argument('--reset-cycles', type=int, default=40)
    parser.add_argument('--unset-registers', choices=['chosen_after_reset', 'coupled'],
                        help='power-up of registers that no reset sets (default: the checker\'s own)')
    parser.add_argument('--no-ladder', action='store_true',
                        help='no synthesis stages as hints in the step against the original')
    parser.add_argument('--list', action='store_true')
    args = parser.parse_args()

    if args.list:
        for name, mutant in MUTANTS.items():
            banks = ' '.join(str(bank) for bank in mutant.get('banks', []))
            print(f'{name:10} {mutant["level"]:16} {mutant["change"]}' + (f' (modelled banks {banks})' if banks else ''))
        return
    names = args.names or [name for name in MUTANTS if not name.startswith('bad-')]
    unknown = [name for name in names if name not in MUTANTS]
    if unknown:
        sys.exit('error: unknown mutant ' + ' '.join(unknown))

    # A bad input passes only when its proof fails with a difference
    failed = 0
    for name in names:
        problem = prove(name, args)
        if name.startswith('bad-'):
            if problem and problem.endswith('exit 1'):
                print(f'{name}: difference found, as it must be ({problem})')
            else:
                failed += 1
                print(f'{name}: FAILED, the bad input was not refuted ({problem or "proved equal"})')
        elif problem:
            failed += 1
            print(f'{name}: NOT PROVED ({problem})')
        else:
            print(f'{name}: proved equal to the original')
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
