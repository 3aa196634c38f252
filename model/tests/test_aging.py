import unittest

from model.rtm_model import ACK, CLOSE, REASON_AGING, SYN, Lane
from model.tests.helpers import Pair


class Scanner(unittest.TestCase):
    def setUp(self):
        self.lane = Lane(6)
        self.lane.idle_epochs = 4
        self.pair = Pair(self.lane)
        self.pair.send(0, SYN, seq=1, tsval=10, t16=1000, epoch=250)
        self.pair.send(1, SYN | ACK, seq=1, tsval=20, tsecr=10, t16=1100, epoch=250)

    def test_no_close_before_idle_limit(self):
        self.lane.epoch = 253
        self.assertIsNone(self.lane.scan(self.pair.index))
        self.assertTrue(self.pair.entry().valid)

    def test_close_needs_a_reservation(self):
        self.lane.epoch = 254
        self.assertIsNone(self.lane.scan(self.pair.index, reserved=False))
        self.assertTrue(self.pair.entry().valid)
        self.assertEqual(self.lane.counters["CLOSES"], 0)
        record = self.lane.scan(self.pair.index, reserved=True)
        self.assertEqual((record.kind, record.reason, record.dir, record.stream), (CLOSE, REASON_AGING, 0, 0))
        self.assertEqual((record.time, record.epoch, record.min_rtt, record.srtt), (1100, 250, 100, 800))
        self.assertEqual((record.lane, record.index, record.tuple), (6, self.pair.index, 0))
        self.assertEqual(self.pair.word(), 0)
        self.assertEqual(self.lane.counters["CLOSES"], 1)

    def test_idle_epochs_wrap(self):
        self.lane.epoch = 2
        self.assertEqual(self.lane.scan(self.pair.index).reason, REASON_AGING)

    def test_zero_disables_aging(self):
        self.lane.idle_epochs = 0
        self.lane.epoch = 100
        self.assertIsNone(self.lane.scan(self.pair.index))
        self.assertTrue(self.pair.entry().valid)

    def test_scan_expires_old_pending(self):
        self.lane.epoch = 250
        self.lane.scan(self.pair.index, ref_time=1100 + (1 << 25) - 1)
        self.assertEqual(self.pair.entry().sides[1].state, "pending")
        self.lane.scan(self.pair.index, ref_time=1100 + (1 << 25))
        self.assertEqual(self.pair.entry().sides[1].state, "learn")
        self.assertEqual(self.pair.entry().epoch, 250)

    def test_scan_keeps_a_first_seen_time_ahead_of_the_reference(self):
        self.lane.epoch = 250
        self.lane.scan(self.pair.index, ref_time=1100 - 40)
        self.assertEqual(self.pair.entry().sides[1].state, "pending")
        self.lane.scan(self.pair.index, ref_time=1100 - (1 << 16))
        self.assertEqual(self.pair.entry().sides[1].state, "pending")
        self.lane.scan(self.pair.index, ref_time=1100 - (1 << 16) - 1)
        self.assertEqual(self.pair.entry().sides[1].state, "learn")

    def test_scan_right_behind_an_install_takes_its_time(self):
        lane = Lane(2)
        pair = Pair(lane)
        born = (1 << 24) + 77
        pair.send(0, SYN, seq=1, tsval=300, t16=born)
        self.assertEqual(lane.ref_time, born)
        lane.scan(pair.index)
        self.assertEqual(pair.entry().sides[0].state, "pending")
        pair.send(1, SYN | ACK, seq=1, tsval=400, tsecr=300, t16=born + 4)
        self.assertEqual((pair.entry().min_rtt, lane.counters["SAMPLES"]), (4, 1))

    def test_scan_with_the_time_from_before_the_install_expires(self):
        lane = Lane(2)
        pair = Pair(lane)
        pair.send(0, SYN, seq=1, tsval=300, t16=(1 << 24) + 77)
        lane.scan(pair.index, ref_time=30)
        self.assertEqual(pair.entry().sides[0].state, "learn")

    def test_scan_of_empty_entry(self):
        self.assertIsNone(self.lane.scan(self.pair.index ^ 1))
        self.assertEqual(self.lane.table[self.pair.index ^ 1], 0)

    def test_scan_pass(self):
        self.lane.epoch = 254
        records = self.lane.scan_pass()
        self.assertEqual([record.index for record in records], [self.pair.index])


class TimeKeeping(unittest.TestCase):
    def test_reference_follows_later_arrivals(self):
        lane = Lane()
        pair = Pair(lane)
        pair.send(0, ACK, tsval=1, t16=5000)
        self.assertEqual(lane.ref_time, 5000)
        pair.send(0, ACK, tsval=1, t16=4000)
        self.assertEqual(lane.ref_time, 5000)
        pair.send(0, ACK, tsval=1, t16=5000 - 1024)
        self.assertEqual(lane.ref_time, 5000 - 1024)
        pair.send(0, ACK, tsval=1, t16=3976 + (1 << 25))
        self.assertEqual(lane.ref_time, 3976 + (1 << 25))
        pair.send(0, ACK, tsval=1, t16=3976 + (1 << 25) - 1023)
        self.assertEqual(lane.ref_time, 3976 + (1 << 25))

    def test_advance(self):
        lane = Lane()
        lane.epoch_cycles = 100
        lane.advance(17)
        self.assertEqual((lane.ref_time, lane.epoch), (0, 0))
        lane.advance(1)
        self.assertEqual(lane.ref_time, 1)
        lane.advance(18 * 10 + 82)
        self.assertEqual((lane.ref_time, lane.epoch), (15, 2))
        lane.epoch_cycles = 0
        lane.advance(1000)
        self.assertEqual(lane.epoch, 2)

    def test_epoch_wraps(self):
        lane = Lane()
        lane.epoch_cycles = 1
        lane.advance(257)
        self.assertEqual(lane.epoch, 1)


if __name__ == "__main__":
    unittest.main()
