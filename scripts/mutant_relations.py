#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PROOFS_DIR = 'tests/cases/proofs'
MODELS = f'{PROOFS_DIR}/fve_relation_models.sv'
RAM = f'{PROOFS_DIR}/fve_relation_ram.sv'

# RELATIONS
# Each proof runs SymbiYosys on a copy of the RTL to which the script adds the
# mutant's registers beside the original ones, or the mutant's term beside
# the original term, and the assertions of the relation. A bad input must end
# with a counterexample.
PROOFS = {
    'bank-11': {
        'survivor': 'engine 92',
        'kind': 'bank',
        'about': 'window bank 11 loads its output register in every cycle outside reset',
        'bank': 11,
        'enable': "1'b1",
    },
    'bank-4': {
        'survivor': 'top 15',
        'kind': 'bank',
        'about': 'window bank 4 loads its output register in every cycle outside reset (u_engine1 at the top)',
        'bank': 4,
        'enable': "1'b1",
    },
    'lane-depth': {
        'survivor': 'engine 92, top 15',
        'kind': 'lane',
        'about': "a lane's stage 8 takes a port's depth only when the port is served",
    },
    'dispatch-word': {
        'survivor': 'engine 92, top 15',
        'kind': 'dispatch',
        'about': 'the dispatcher takes the centre word only with centre_served',
    },
    'marker-take': {
        'survivor': 'engine 5',
        'kind': 'marker',
        'about': "marker_take with and without its input_valid == '0 term",
        'term': "(input_valid == '0) && ",
    },
    'bad-bank-write': {
        'survivor': 'bad input',
        'kind': 'bank',
        'about': 'window bank 11 loads its output register after writes instead of reads',
        'bank': 11,
        'enable': 'bank_ce[bank] && bank_we[bank]',
        'bad': True,
    },
    'bad-bank-served': {
        'survivor': 'bad input',
        'kind': 'bank',
        'about': 'the relation of engine 92 without the served flag, so the port depths must match in every cycle',
        'bank': 11,
        'enable': "1'b1",
        'parameters': {'SERVED_TERM': 0},
        'bad': True,
    },
    'bad-marker-request': {
        'survivor': 'bad input',
        'kind': 'marker',
        'about': 'marker_take without its marker_request term, which takes a marker that was never asked for',
        'term': 'marker_request && ',
        'bad': True,
    },
    'bad-marker-twice': {
        'survivor': 'bad input',
        'kind': 'marker',
        'about': "marker_take without its !marker_accepted and !marker_pending terms, which takes one marker twice",
        'term': "!marker_accepted && !marker_pending\n                     && ",
        'depth': 30,
        'mode': 'bmc',
        'engine': 'abc bmc3',
        # The witness of this trace does not convert, so ABC's own frame stands
        'options': ['aigsmt none'],
        'bad': True,
    },
}

ENGINE_FILES = [
    'rtl/fve_engine_pkg.sv', 'rtl/fve_sram_256x128.sv', 'rtl/fve_window.sv', 'rtl/fve_xbar.sv',
    'rtl/fve_lane.sv', 'rtl/fve_dispatch.sv', 'rtl/fve_bcast_rx.sv', 'rtl/fve_leaf_tx.sv',
    'rtl/fve_load_rx.sv', 'rtl/fve_engine.sv',
]

# Depths of the induction, in cycles. A bad input runs without the lemmas
# and needs a longer trace to reach its difference.
DEPTHS = {'bank': 3, 'lane': 1, 'dispatch': 1, 'marker': 6}
BAD_DEPTH = 12


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, 'w') as handle:
        handle.write(text)


def replace_once(text, old, new, where):
    count = text.count(old)
    if count != 1:
        sys.exit(f'error: {where}: expected one match of {old!r}, found {count}')
    return text.replace(old, new)


def rename(text, names):
    for name in names:
        text = re.sub(rf'\b{name}\b', f'{name}_mutant', text)
    return text


def strip_assertions(text, where):
    # The units' own assertions hold only in the whole engine, and the proofs
    # below give some units a free environment.
    text = re.sub(r'^\s*a_\w+\s*:\s*assert property\b.*?\);\n', '', text, flags=re.S | re.M)
    if 'assert property' in text:
        sys.exit(f'error: {where}: an assertion of another form is left in the copy')
    return text


def body(text):
    return text[text.index(');', text.index('module ')) + 2:]


# UNIT EDITS
def window_edit(text, mutated, enable, lemmas):
    text = replace_once(text, '  output logic [BANKS-1:0][127:0] bank_q,\n',
                        '  output logic [BANKS-1:0][127:0] bank_q,\n'
                        '  output logic [127:0]            bank_q_mutant,   // of the mutated bank\n'
                        '  output logic                    bank_loading,\n'
                        '  input  logic                    proof_checking,\n', 'fve_window.sv')

    # The mutated bank's register as the mutant has it. The other banks'
    # registers are the same in both designs.
    shadow = f'''
    if (bank == {mutated}) begin : g_mutant
      logic read_issued_mutant;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          read_issued_mutant <= 1'b0;
        end else begin
          read_issued_mutant <= {enable};
        end
      end

      fve_gated_register #(
        .WIDTH (128)
      ) u_output_mutant (
        .clk         (clk),
        .enable      (read_issued_mutant),
        .test_enable (scan_en),
        .d           (read_data),
        .q           (bank_q_mutant)
      );

      assign bank_loading = read_issued;
'''
    if lemmas:
        shadow += '''
      always_comb begin
        if (proof_checking) begin
          assert (!read_issued || read_issued_mutant);
        end
      end
'''
    shadow += '    end\n'
    anchor = '      .q           (bank_q[bank])\n    );\n'
    return replace_once(text, anchor, anchor + shadow, 'fve_window.sv')


XBAR_LEMMAS = '''
  // LEMMAS
  // A port that is served, or a centre word that returns, reads a bank
  // register that both designs loaded in the cycle before.
  always_comb begin
    if (proof_checking) begin
      assert (!centre_here_q[MUTATED] || bank_loading);
      for (int p = 0; p < PORTS; p++) begin
        assert (!(requested_q[p] && bank_select[p][MUTATED]) || bank_loading);
        for (int pixel = 0; pixel < 8; pixel++) begin
          assert (!(served_q[p] && source_select[p][8 * MUTATED + pixel])
                  || bank_q_mutant[16 * pixel +: 16] == bank_q[MUTATED][16 * pixel +: 16]);
        end
      end
      for (int quarter = 0; quarter < QUARTERS; quarter++) begin
        assert (!(centre_return && centre_select[quarter][MUTATED])
                || bank_q_mutant[32 * quarter +: 32] == bank_q[MUTATED][32 * quarter +: 32]);
      end
    end
  end
'''


XBAR_RETURN = ['bank_q', 'slice_depth', 'slice_depth_q', 'slice_centre', 'slice_centre_q', 'probe_depth',
               'centre_word', 'probe_served', 'centre_served', 'g_slice', 'u_centre_word']


def xbar_edit(text, mutated, lemmas):
    for anchor, added in (
            ('  output logic [PORTS-1:0][15:0]      probe_depth,\n',
             '  output logic [PORTS-1:0][15:0]      probe_depth_mutant,\n'),
            ('  output logic [127:0]                centre_word,\n',
             '  output logic [127:0]                centre_word_mutant,\n'),
            ('  input  logic [BANKS-1:0][127:0]     bank_q,\n',
             '  input  logic [127:0]                bank_q_mutant,\n'
             '  input  logic                        bank_loading,\n'
             '  input  logic                        proof_checking,\n')):
        text = replace_once(text, anchor, anchor + added, 'fve_xbar.sv')

    # The return path again, with the mutated bank's register of the mutant
    start = text.index('  // RETURN MULTIPLEXERS\n') + len('  // RETURN MULTIPLEXERS\n')
    end = text.index('  // CHECKS\n')
    shadow = ('  // RETURN PATH OF THE MUTANT\n'
              f'  localparam int MUTATED = {mutated};\n\n'
              '  logic [BANKS-1:0][127:0] bank_q_mutant_all;\n'
              '  logic [PORTS-1:0]        probe_served_mutant;\n'
              '  logic                    centre_served_mutant;\n\n'
              '  always_comb begin\n'
              '    bank_q_mutant_all          = bank_q;\n'
              '    bank_q_mutant_all[MUTATED] = bank_q_mutant;\n'
              '  end\n\n'
              + rename(text[start:end], XBAR_RETURN).replace('bank_q_mutant', 'bank_q_mutant_all'))
    if lemmas:
        shadow += XBAR_LEMMAS + '\n'
    return text[:end] + shadow + text[end:]


def lane_edit(text):
    anchor = '  input  logic [1:0][15:0] probe_depth,\n'
    text = replace_once(text, anchor, anchor + '  input  logic [1:0][15:0] probe_depth_mutant,\n', 'fve_lane.sv')
    block = re.search(r'^  always_comb begin\n    slot_tested = ring\[8\];\n.*?^  end\n', text, re.S | re.M)
    if not block:
        sys.exit('error: fve_lane.sv: no stage 8 block')

    # Every read of probe_depth must lie in the stage 8 block
    outside = body(text[:block.start()] + text[block.end():])
    if re.search(r'\bprobe_depth\b', outside):
        sys.exit('error: fve_lane.sv: probe_depth is read outside the stage 8 block')

    shadow = ('\n  // STAGE 8 OF THE MUTANT\n  slot_t slot_tested_mutant;\n\n'
              + rename(block.group(0), ['slot_tested', 'probe_depth']))
    relation = '''
  // RELATION
  always_comb begin
    for (int side = 0; side < 2; side++) begin
      assume (!probe_served[side] || probe_depth_mutant[side] == probe_depth[side]);
    end
    assert (slot_tested_mutant == slot_tested);
  end
'''
    text = text[:block.end()] + shadow + text[block.end():]
    return text[:text.rindex('endmodule')] + relation + '\nendmodule\n'


def dispatch_edit(text):
    anchor = '  input  logic [127:0]          centre_word,\n'
    text = replace_once(text, anchor, anchor + '  input  logic [127:0]          centre_word_mutant,\n', 'fve_dispatch.sv')
    uses = [match for match in re.finditer(r'^.*\bcentre_word\b.*$', body(text), re.M)]
    if len(uses) != 1:
        sys.exit(f'error: fve_dispatch.sv: expected one read of centre_word, found {len(uses)}')
    load = re.fullmatch(r'\s*\.d\s*\((.*)\),', uses[0].group(0))
    if not load:
        sys.exit(f'error: fve_dispatch.sv: centre_word is read outside a register input: {uses[0].group(0)}')
    relation = f'''
  // RELATION
  logic [127:0] word_load;
  logic [127:0] word_load_mutant;

  assign word_load        = {load.group(1)};
  assign word_load_mutant = {rename(load.group(1), ['centre_word'])};

  always_comb begin
    assume (!centre_served || centre_word_mutant == centre_word);
    assert (word_load_mutant == word_load);
  end
'''
    return text[:text.rindex('endmodule')] + relation + '\nendmodule\n'


CHECKING_PORT = '  input  logic                  proof_checking,\n'


def add_checking_port(text, where):
    anchor = '  input  logic                  clk,\n'
    return replace_once(text, anchor, anchor + CHECKING_PORT, where)


def marker_edit(text, term, lemmas):
    text = add_checking_port(text, 'fve_leaf_tx.sv')
    statement = re.search(r'^  assign marker_take  = (.*?);\n', text, re.S | re.M)
    if not statement:
        sys.exit('error: fve_leaf_tx.sv: no marker_take')
    mutant = replace_once(statement.group(1), term, '', 'marker_take')
    lemma = "      assert (!marker_request || input_valid == '0);\n" if lemmas else ''
    relation = f'''
  // RELATION
  logic marker_take_mutant;

  assign marker_take_mutant = {mutant};

  always_comb begin
    if (proof_checking) begin
{lemma}      assert (marker_take_mutant == marker_take);
    end
  end
'''
    return text[:text.rindex('endmodule')] + relation + '\nendmodule\n'


def drain_edit(text):
    # The request stands exactly in MARKER, no pixel is pushed in DRAIN or
    # MARKER, and the lanes are idle in MARKER.
    text = add_checking_port(text, 'fve_dispatch.sv')
    relation = '''
  // LEMMAS
  always_comb begin
    if (proof_checking) begin
      assert (marker_request == (state == MARKER));
      assert (!(state == DRAIN || state == MARKER) || !pixel_push);
      assert (!(state == MARKER) || lane_busy == '0);
    end
  end
'''
    return text[:text.rindex('endmodule')] + relation + '\nendmodule\n'


def engine_edit(text):
    text = replace_once(text, '  input  logic         rst_n,          // synchronous, registered in the top\n',
                        '  input  logic         rst_n,          // synchronous, registered in the top\n'
                        '  input  logic         proof_checking,\n', 'fve_engine.sv')
    for busy in ('dispatcher_busy', 'transmitter_busy'):
        anchor = f'    .busy           ({busy})\n'
        text = replace_once(text, anchor, '    .proof_checking (proof_checking),\n' + anchor, 'fve_engine.sv')
    return text


# FAN-OUT
# The bank proofs compare the mutant where its registers are read. These
# checks make sure that the copies hold every such read: the bank registers
# go from the window to the crossbar alone, the depths to the lanes and the
# centre word to the dispatcher, and the crossbar reads the registers in its
# return path only.
ENGINE_NETS = {'bank_q': ['u_window', 'u_xbar'], 'probe_depth': ['u_xbar', 'u_lane'],
               'centre_word': ['u_xbar', 'u_dispatch']}


def instance_of(lines, index):
    for line in reversed(lines[:index]):
        match = re.search(r'\b(u_\w+)\s*\($', line)
        if match:
            return match.group(1)
    return None


def check_fan_out():
    problems = []
    engine = body(read(os.path.join(ROOT, 'rtl/fve_engine.sv')))
    lines = engine.splitlines()
    for net, expected in ENGINE_NETS.items():
        users = []
        for index, line in enumerate(lines):
            if not re.search(rf'\b{net}\b', line):
                continue
            if re.fullmatch(rf'\s*logic\b.*\b{net};', line):
                continue
            if re.fullmatch(rf'\s*\.{net}\s*\({net}\b.*\),?', line):
                users.append(instance_of(lines, index))
            else:
                problems.append(f'fve_engine.sv: {net} is used outside a port connection: {line.strip()}')
        if sorted(users) != sorted(expected):
            problems.append(f'fve_engine.sv: {net} connects {users}, expected {expected}')

    xbar = body(read(os.path.join(ROOT, 'rtl/fve_xbar.sv')))
    start = xbar.index('  // RETURN MULTIPLEXERS\n')
    end = xbar.index('  // CHECKS\n')
    if re.search(r'\bbank_q\b', xbar[:start] + xbar[end:]):
        problems.append('fve_xbar.sv: bank_q is read outside the return path')

    window = body(read(os.path.join(ROOT, 'rtl/fve_window.sv')))
    if len(re.findall(r'\bbank_q\b', window)) != 1:
        problems.append('fve_window.sv: bank_q has other uses than the output register')
    if problems:
        sys.exit('error: ' + '\nerror: '.join(problems))


# PROOF SETUP
def copy_files(folder, names, edits):
    paths = []
    for name in names:
        text = strip_assertions(read(os.path.join(ROOT, name)), name)
        if name in edits:
            text = edits[name](text)
        path = os.path.join(folder, 'src', os.path.basename(name))
        write(path, f'// Generated by scripts/mutant_relations.py from {name}; do not edit.\n' + text)
        paths.append(path)
    return paths


def setup(name, proof, folder, engine, depth):
    kind = proof['kind']
    models = [os.path.join(ROOT, MODELS)]
    if kind == 'bank':
        check_fan_out()
        names = ['rtl/fve_engine_pkg.sv', 'rtl/fve_sram_256x128.sv', 'rtl/fve_window.sv', 'rtl/fve_xbar.sv']
        lemmas = not proof.get('bad')
        edits = {'rtl/fve_window.sv': lambda text: window_edit(text, proof['bank'], proof['enable'], lemmas),
                 'rtl/fve_xbar.sv': lambda text: xbar_edit(text, proof['bank'], lemmas)}
        top = 'fve_relation_bank'
        files = copy_files(folder, names, edits) + models + [os.path.join(ROOT, PROOFS_DIR, 'fve_relation_bank.sv')]
    elif kind == 'lane':
        names = ['rtl/fve_engine_pkg.sv', 'rtl/fve_sram_256x128.sv', 'rtl/fve_lane.sv']
        top = 'fve_lane'
        files = copy_files(folder, names, {'rtl/fve_lane.sv': lane_edit}) + models
    elif kind == 'dispatch':
        names = ['rtl/fve_engine_pkg.sv', 'rtl/fve_dispatch.sv']
        top = 'fve_dispatch'
        files = copy_files(folder, names, {'rtl/fve_dispatch.sv': dispatch_edit}) + models
    elif kind == 'marker':
        lemmas = not proof.get('bad')
        edits = {'rtl/fve_leaf_tx.sv': lambda text: marker_edit(text, proof['term'], lemmas),
                 'rtl/fve_engine.sv': engine_edit}
        if lemmas:
            edits['rtl/fve_dispatch.sv'] = drain_edit
        else:
            edits['rtl/fve_dispatch.sv'] = lambda text: add_checking_port(text, 'fve_dispatch.sv')
        top = 'fve_relation_engine'
        files = (copy_files(folder, ENGINE_FILES, edits) + models
                 + [os.path.join(ROOT, PROOFS_DIR, 'fve_relation_engine.sv')])
    else:
        sys.exit(f'error: {name}: unknown kind {kind}')

    parameters = ' '.join(f'-G {key}={value}' for key, value in proof.get('parameters', {}).items())
    script = '\n'.join([
        '[options]',
        f'mode {proof.get("mode", "prove")}',
        *proof.get('options', []),
        f'depth {depth or proof.get("depth", BAD_DEPTH if proof.get("bad") else DEPTHS[kind])}',
        '',
        '[engines]',
        proof.get('engine', engine),
        '',
        '[script]',
        f'read_verilog -formal -sv {os.path.basename(RAM)}',
        f'read_slang --top {top} {parameters} ' + ' '.join(os.path.basename(path) for path in files),
        f'prep -flatten -top {top}',
        'opt_clean',
        '',
        '[files]',
        os.path.join(ROOT, RAM),
        *files,
        '',
    ])
    write(os.path.join(folder, 'proof.sby'), script)


def status_of(log):
    # SymbiYosys closes with one DONE line that names the status
    match = re.search(r'^.*summary: .*DONE \((\w+), rc=(\d+)\)\s*$', log, re.M) \
        or re.search(r'^.*DONE \((\w+), rc=(\d+)\)\s*$', log, re.M)
    return match.group(1) if match else None


def stop_leftovers(folder):
    # The solvers start sessions of their own, so they are found by their
    # working folder, which lies in this proof's folder
    for pid in filter(str.isdigit, os.listdir('/proc')):
        try:
            cwd = os.readlink(f'/proc/{pid}/cwd')
        except OSError:
            continue
        if cwd == folder or cwd.startswith(folder + os.sep):
            try:
                os.kill(int(pid), signal.SIGTERM)
            except OSError:
                pass


def run_proof(name, args):
    proof = PROOFS[name]
    folder = os.path.realpath(os.path.join(args.build, name))
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    setup(name, proof, folder, args.engine, args.depth)

    start = time.monotonic()
    log_path = os.path.join(folder, 'sby.log')
    with open(log_path, 'w') as handle:
        # The solvers run below SymbiYosys, so a time-out ends its whole group
        process = subprocess.Popen([os.environ.get('SBY', 'sby'), '-f', 'proof.sby'], cwd=folder,
                                   stdout=handle, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            code = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            stop_leftovers(folder)
            code = None
    seconds = round(time.monotonic() - start)
    log = read(log_path)
    status = status_of(log) if code is not None else 'TIMEOUT'
    failed = sorted(set(re.findall(r'failed assertion \S+ at (\S+) step (\d+)', log)))
    result = {'proof': name, 'survivor': proof['survivor'], 'about': proof['about'],
              'status': status, 'exit': code, 'seconds': seconds,
              'failed': [f'{place} step {step}' for place, step in failed]}
    write(os.path.join(folder, 'result.json'), json.dumps(result, indent=1) + '\n')
    return status, seconds, result['failed']


def main():
    parser = argparse.ArgumentParser(description='Prove relations that keep surviving mutants unseen at the ports.')
    parser.add_argument('names', nargs='*', help='proofs to run (default: all, bad inputs included)')
    parser.add_argument('--build', default=os.path.join(ROOT, 'build', 'mutant_relations'))
    parser.add_argument('--timeout', type=int, default=3600, help='seconds for each proof')
    parser.add_argument('--depth', type=int, help='depth of the induction, in place of the table\'s')
    parser.add_argument('--engine', default='smtbmc yices', help="the SymbiYosys engine line, such as 'abc pdr'")
    parser.add_argument('--list', action='store_true')
    args = parser.parse_args()

    if args.list:
        for name, proof in PROOFS.items():
            print(f'{name:17} {proof["survivor"]:18} {proof["about"]}')
        return
    names = args.names or list(PROOFS)
    unknown = [name for name in names if name not in PROOFS]
    if unknown:
        sys.exit('error: unknown proof ' + ' '.join(unknown))

    # A proof passes on PASS, a bad input only on FAIL with a counterexample
    failed = 0
    for name in names:
        status, seconds, failed_at = run_proof(name, args)
        if PROOFS[name].get('bad'):
            ok = status == 'FAIL'
            verdict = 'counterexample found, as it must be' if ok else 'FAILED, the bad input was not refuted'
        else:
            ok = status == 'PASS'
            verdict = 'proved' if ok else 'NOT PROVED'
        failed += not ok
        where = f', failed assertion at {", ".join(failed_at)}' if failed_at else ''
        print(f'{name}: {verdict} (status {status}, {seconds} s{where})', flush=True)
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
