#!/usr/bin/env python3
# ============================================================================
# test_model.py : hand-worked checks of the reference model
# ============================================================================

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import tables
import tcf_model as model

FULL = tables.build_tables()


def loaded_top(transform=None):
    top = model.Top()
    for table, words in FULL.items():
        top.registers.tables[table] = list(words)
    if transform:
        top.registers.active = list(transform)
    return top


def beat(range_value, beam, column, last=False, conf=100):
    return (0, dict(range=range_value, conf=conf, beam=beam, column=column, last=int(last)))


def pixel(beam, column, range0, conf0=50, range1=0, conf1=0, frame_start=False):
    return (0, dict(range0=range0, conf0=conf0, range1=range1, conf1=conf1,
                    beam=beam, column=column, frame_start=int(frame_start)))


def result_of(outputs, column, beam):
    for cycle, data in outputs:
        fields = model.unpack_out(data)
        if (fields["column"], fields["beam"]) == (column, beam):
            return cycle, fields
    raise KeyError((column, beam))


class Warp(unittest.TestCase):

    def test_footprint_holds_source(self):
        # Column 0 is left out because its azimuth comes out a few units below
        # zero. Below about 3,000 (6 m) the CORDICs lose too many bits.
        warp = model.Warp(FULL, [0] * 6)
        columns = [1, 2, 3, 255, 511, 512, 513, 1023, 1024, 1536, 2047, 2048,
                   2560, 3071, 3584, 4094, 4095]
        for column in columns:
            for beam in range(128):
                for range_value in (3000, 5000, 60000, 250000):
                    az, _, _, row = warp.point(range_value, beam, column)
                    self.assertIn(column - (az >> 4), (0, 1), (column, beam, range_value))
                    self.assertIn(beam - (row >> 8), (0, 1), (column, beam, range_value))

    def test_column_zero_wraps(self):
        warp = model.Warp(FULL, [0] * 6)
        az, _, _, _ = warp.point(5000, 10, 0)
        self.assertEqual(az, 65534)

    def test_relative_target(self):
        self.assertEqual(model.relative_target(4095, 0), -1)
        self.assertEqual(model.relative_target(1, 4095), 4097)
        self.assertEqual(model.relative_target(4095, 4090), 4095)
        self.assertEqual(model.relative_target(2047, 0), 2047)
        self.assertEqual(model.relative_target(2048, 0), -2048)

    def test_forty_five_degrees(self):
        warp = model.Warp(FULL, [0] * 6)
        for column in (512, 1536, 2560, 3584):
            az, _, range_out, _ = warp.point(5000, 64, column)
            self.assertIn(az >> 4, (column - 1, column))
            self.assertLess(abs(range_out - 5000), 10)
        self.assertNotIn(256, warp.reads[tables.TABLE_AZIMUTH])


class Bank(unittest.TestCase):

    def test_splat_then_vote(self):
        bank = model.Bank(2)
        bank.splat(3, 10, 5000, 100)
        self.assertEqual(bank.vote(3, 10, ((5040, 50), (0, 0))), (117, 2, 0, 0))
        self.assertEqual(bank.vote(3, 10, ((5040, 50), (0, 0))), (18, 1, 0, 0))

    def test_hits_raise_confidence(self):
        bank = model.Bank(2)
        for conf in (10, 20, 30):
            bank.splat(3, 10, 5000, conf)
        for _ in range(20):
            bank.splat(3, 10, 9000, 200)
        self.assertEqual(bank.vote(3, 10, ((5010, 5), (9000, 0))), (79, 2, 255, 2))

    def test_beyond_every_full_slot(self):
        bank = model.Bank(2)
        bank.splat(7, 20, 3000, 10)
        bank.splat(7, 20, 6000, 20)
        bank.splat(7, 20, 9000, 30)
        self.assertEqual(bank.drops, 1)
        self.assertEqual([slot[1] for slot in bank.memory[model.pixel_index(7, 20)]],
                         [3000, 6000])
        bank.splat(7, 20, 1000, 40)
        self.assertEqual(bank.drops, 2)
        self.assertEqual([slot[1] for slot in bank.memory[model.pixel_index(7, 20)]],
                         [1000, 3000])

    def test_stale_epoch(self):
        bank = model.Bank(2)
        bank.splat(5, 20, 4000, 60)
        self.assertEqual(bank.vote(37, 20, ((4000, 60), (0, 0)))[1], 1)


class Replace(unittest.TestCase):

    def bank(self, eco=True, ctrl=model.BANK_CTRL_RESET | model.REPLACE_ENABLE):
        bank = model.Bank(2, eco)
        bank.write_ctrl(ctrl)
        return bank

    def slots(self, bank, column=3, beam=10):
        return [slot[1:] if slot else None
                for slot in bank.memory[model.pixel_index(column, beam)]]

    def test_replace(self):
        # Window of 10,120 is 9,946 to 10,294
        bank = self.bank()
        bank.splat(3, 10, 10000, 20)
        bank.splat(3, 10, 10120, 60)
        self.assertEqual(self.slots(bank), [(10120, 80, 2), None])
        self.assertEqual(bank.vote(3, 10, ((10250, 30), (9870, 30))), (98, 2, 0, 1))

    def test_equal_merges(self):
        bank = self.bank()
        bank.splat(3, 10, 10000, 40)
        bank.splat(3, 10, 10120, 40)
        self.assertEqual(self.slots(bank), [(10000, 80, 2), None])

    def test_lower_merges(self):
        bank = self.bank()
        bank.splat(3, 10, 10000, 60)
        bank.splat(3, 10, 10120, 59)
        bank.splat(3, 10, 10120, 100)
        self.assertEqual(self.slots(bank), [(10000, 219, 3), None])

    def test_stored_confidence(self):
        # The splat is compared with the stored confidence, not the first one
        bank = self.bank()
        bank.splat(3, 10, 10000, 30)
        bank.splat(3, 10, 10000, 30)
        bank.splat(3, 10, 10120, 60)
        self.assertEqual(self.slots(bank), [(10000, 120, 3), None])
        bank.splat(3, 10, 10130, 120)
        self.assertEqual(self.slots(bank), [(10000, 240, 4), None])
        bank.splat(3, 10, 10130, 241)
        self.assertEqual(self.slots(bank), [(10130, 255, 5), None])

    def test_two_slots_in_window(self):
        # 10,180 lies outside the window of 10,000, and 10,090 sees both
        bank = self.bank()
        bank.splat(3, 10, 10000, 20)
        bank.splat(3, 10, 10180, 20)
        bank.splat(3, 10, 10090, 100)
        self.assertEqual(self.slots(bank), [(10000, 120, 2), (10180, 20, 1)])

    def test_order_kept(self):
        bank = self.bank()
        bank.splat(3, 10, 6000, 50)
        bank.splat(3, 10, 10000, 20)
        bank.splat(3, 10, 10120, 60)
        self.assertEqual(self.slots(bank), [(6000, 50, 1), (10120, 80, 2)])
        bank.splat(3, 10, 6090, 70)
        self.assertEqual(self.slots(bank), [(6090, 120, 2), (10120, 80, 2)])

    def test_confidence_saturates(self):
        bank = self.bank()
        bank.splat(3, 10, 10000, 200)
        bank.splat(3, 10, 10120, 250)
        self.assertEqual(self.slots(bank), [(10120, 255, 2), None])

    def test_hits_saturate(self):
        bank = self.bank()
        for _ in range(17):
            bank.splat(3, 10, 10000, 0)
        self.assertEqual(self.slots(bank), [(10000, 0, 15), None])
        bank.splat(3, 10, 10120, 3)
        self.assertEqual(self.slots(bank), [(10120, 3, 15), None])
        self.assertEqual(bank.vote(3, 10, ((10250, 1), (0, 0))), (34, 2, 0, 0))

    def test_insert_and_drop_unchanged(self):
        bank = self.bank()
        bank.splat(3, 10, 6000, 10)
        bank.splat(3, 10, 10000, 20)
        bank.splat(3, 10, 14000, 90)
        self.assertEqual(self.slots(bank), [(6000, 10, 1), (10000, 20, 1)])
        self.assertEqual(bank.drops, 1)

    def test_bit_clear(self):
        bank = self.bank(ctrl=model.BANK_CTRL_RESET)
        bank.splat(3, 10, 10000, 20)
        bank.splat(3, 10, 10120, 60)
        self.assertEqual(self.slots(bank), [(10000, 80, 2), None])

    def test_base_ignores_bit(self):
        bank = self.bank(eco=False)
        self.assertEqual(bank.ctrl, model.BANK_CTRL_RESET)
        bank.splat(3, 10, 10000, 20)
        bank.splat(3, 10, 10120, 60)
        self.assertEqual(self.slots(bank), [(10000, 80, 2), None])

    def test_read_back(self):
        for eco, value in ((False, 0x0FFFFFFF), (True, 0x1FFFFFFF)):
            top = model.Top(eco=eco)
            self.assertEqual(top.access(0, model.BANK_CTRL + 0x100), (0, model.BANK_CTRL_RESET))
            top.access(1, model.BANK_CTRL + 0x100, 0xFFFFFFFF)
            self.assertEqual(top.access(0, model.BANK_CTRL + 0x100), (0, value))
            self.assertEqual(top.access(0, model.BANK_CTRL), (0, model.BANK_CTRL_RESET))


class Top(unittest.TestCase):

    def test_single_splat_confirmed(self):
        top = loaded_top()
        cur = [pixel(b, c, 5000 if (c, b) == (3, 10) else 0, frame_start=(c, b) == (0, 0))
               for c in range(5) for b in range(128)]
        result = top.run([beat(5000, 10, 3, last=True)], cur)
        _, fields = result_of(result["outputs"], 3, 10)
        self.assertEqual((fields["status0"], fields["conf0"]), (2, 117))

    def test_column_zero_confirmed(self):
        top = loaded_top()
        cur = [pixel(b, 0, 5000 if b == 10 else 0, frame_start=b == 0)
               for b in range(128)]
        result = top.run([beat(5000, 10, 0, last=True)], cur)
        _, fields = result_of(result["outputs"], 0, 10)
        self.assertEqual(fields["status0"], 2)
        self.assertEqual(top.registers.counters["drop_outside"], 2)
        self.assertEqual(top.registers.counters["drop_shift"], 0)

    def test_latency(self):
        top = loaded_top()
        cur = [pixel(b, c, 4000, frame_start=(c, b) == (0, 0))
               for c in range(3) for b in range(128)]
        result = top.run([beat(4000, 5, 1, last=True)], cur)
        for (cycle, _), accepted in zip(result["outputs"], result["cur_acc"]):
            self.assertEqual(cycle - accepted, 8)
        self.assertEqual(result["prev_acc"], [0])
        self.assertEqual(result["cur_acc"][0], 42)

    def test_first_pixel_late(self):
        top = loaded_top()
        result = top.run([beat(5000, 10, 3, last=True)],
                         [pixel(0, 40, 6000, frame_start=True)])
        self.assertEqual(len(result["cur_acc"]), 1)
        self.assertEqual(top.registers.counters["truncated"], 0)

    def test_commit_during_traffic(self):
        # The commit lands while the transform is closed, so it waits for
        # the boundary and reads 1 until then.
        top = loaded_top()
        cur = [pixel(b, c, 4000, frame_start=(c, b) == (0, 0))
               for c in range(3) for b in range(128)]
        yaw = gen_cases.columns_to_angle(2.0)
        ring = [(100, 1, model.WARP_YAW, yaw), (200, 1, model.XFORM_COMMIT, 1),
                (300, 0, model.XFORM_COMMIT, 0)]
        result = top.run([beat(4000, 5, 1, last=True)], cur, ring, model.LANDING_LAST)
        self.assertEqual(result["responses"], [(0, 0), (0, 0), (0, 1)])
        self.assertEqual(top.registers.active[0], 0)

    def test_frames_independent_of_landing(self):
        gen_cases.evaluate(gen_cases.case_frames())

    def test_eco_live_independent_of_landing(self):
        gen_cases.evaluate(gen_cases.case_eco_live())

    def test_eco_replace_through_top(self):
        # Bank 0 is set over the ring, bank 1 is not
        top = model.Top(eco=True)
        for table, words in FULL.items():
            top.registers.tables[table] = list(words)
        top.access(1, model.BANK_CTRL, model.BANK_CTRL_RESET | model.REPLACE_ENABLE)
        case = gen_cases.Case("replace")
        plan = gen_cases.EcoPlan(case)
        plan.burst([((2, 12), r, c) for r, c in gen_cases.REPLACE])
        plan.block((2, 12), gen_cases.REPLACE_RETURNS)
        plan.close_frame()
        plan.votes()
        result = top.run(case.prev, case.cur)
        for column, beam in gen_cases.block_pixels(2, 12):
            _, fields = result_of(result["outputs"], column, beam)
            replaced = model.bank_of(column, beam) == 0
            self.assertEqual(fields["status0"], 2 if replaced else 1, (column, beam))
            self.assertEqual(fields["status1"], 1 if replaced else 2, (column, beam))

    def test_workload_frame_cycles(self):
        case = gen_cases.case_workload()
        result = gen_cases.evaluate(case)
        figure, _ = gen_cases.frame_cycles(case, result)
        self.assertLessEqual(figure, 1250000)
        self.assertEqual(gen_cases.latency(case, result), 8)


if __name__ == "__main__":
    unittest.main(verbosity=2)
